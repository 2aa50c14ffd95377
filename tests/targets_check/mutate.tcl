# Writes a copy of IN_DEF with one deliberate fault, named by MUTATION, to OUT_DEF.
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IN_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc single_stage {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# the flop behind an output port, back through buffers and inverters
proc flop_behind {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[$driver findITerm CLK] ne "NULL" && ![string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [single_stage $driver]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

switch $::env(MUTATION) {
  slvt_swap {
    # every RVT logic cell swapped for its SLVT twin, which has the same footprint
    set swapped 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)R$} [$master getName] -> stem]} {
        continue
      }
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "swapped $swapped cells"
  }
  core_shrunk {
    # the rows of the top tenth of the core removed
    set top [expr {[$core yMin] + 0.9 * [$core dy]}]
    foreach row [$block getRows] {
      if {[[$row getBBox] yMax] > $top} {
        odb::dbRow_destroy $row
      }
    }
  }
  die_stretched {
    # the die widened by a tenth to the east
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 10}] [$die yMax]]
  }
  clock_moved {
    # the flop behind the first AXI output taken off its tree leaf and hung
    # on the clk port net, ahead of the tree
    set flop NULL
    foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
      set bterm [$block findBTerm $name]
      if {[$bterm getIoType] eq "OUTPUT" && [string match m_axi_* $name]} {
        set flop [flop_behind $bterm]
        if {$flop ne "NULL"} {
          break
        }
      }
    }
    if {$flop eq "NULL"} {
      error "no flop found behind an AXI output"
    }
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$block findBTerm clk] getNet]
    puts "moved [$flop getName]/CLK from its leaf to clk"
  }
  clock_cut {
    # the first tree buffer of pclk cut off from its port
    set port_net [[$block findBTerm pclk] getNet]
    set cut 0
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        incr cut
      }
    }
    puts "cut $cut loads off pclk"
  }
  default {
    error "unknown mutation $::env(MUTATION)"
  }
}

write_def $::env(OUT_DEF)
