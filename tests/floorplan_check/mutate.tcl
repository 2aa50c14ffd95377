# Writes a copy of IN_DEF with one deliberate fault, named by MUTATION, to OUT_DEF.
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]

proc flop_on_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

switch $::env(MUTATION) {
  macro_r180 {
    # the first macro by name turned upside down
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] $inst]
      }
    }
    set inst [lindex [lsort -index 0 $macros] 0 1]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus $status
  }
  pin_north {
    # an AXI pin moved from the south edge to the north edge
    set bpin [lindex [[$block findBTerm m_axi_arvalid] getBPins] 0]
    set box [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    place_pin -pin_name m_axi_arvalid -layer [$layer getName] \
      -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [$die yMax]]] \
      -pin_size [list [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]] -force_to_die_boundary
  }
  track_freed {
    # one reserved M7 track given back to routing
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
        odb::dbObstruction_destroy $obstruction
        break
      }
    }
  }
  sync_tail {
    # the first stage of a lae_sync moved to the end of its chain
    set first NULL
    foreach inst [$block getInsts] {
      if {[string match *u_sync_*.stage1* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
        set first $inst
        break
      }
    }
    set before [[$first findITerm SI] getNet]
    set after [flop_on_net [[$first findITerm QN] getNet]]
    set last $first
    while {[set next [flop_on_net [[$last findITerm QN] getNet]]] ne "NULL"} {
      set last $next
    }
    if {$last eq $first} {
      error "[$first getName] already ends its chain"
    }
    set out_buffer NULL
    foreach iterm [[[$last findITerm QN] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set out_buffer $iterm
      }
    }
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect $before
    [$first findITerm SI] disconnect
    [$first findITerm SI] connect [[$last findITerm QN] getNet]
    $out_buffer disconnect
    $out_buffer connect [[$first findITerm QN] getNet]
  }
  default {
    error "unknown mutation $::env(MUTATION)"
  }
}

write_def $::env(OUT_DEF)
