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

# the next flop of a chain, across a lockup latch
proc next_flop {flop} {
  set net [[$flop findITerm QN] getNet]
  set next [flop_on_net $net]
  if {$next eq "NULL"} {
    set lockup [$::block findInst $::scan_lockup_name]
    if {$lockup ne "NULL" && [[$lockup findITerm D] getNet] eq $net} {
      set next [flop_on_net [[$lockup findITerm Q] getNet]]
    }
  }
  return $next
}

# registers whose names match a pattern, by name
proc registers {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"
        && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] == 0} {
    error "no register matches $pattern"
  }
  return [lmap item [lsort -index 0 $found] {lindex $item 1}]
}

# the window memories' facing edges, and the east memory's far edge
proc sad_column {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *win_mem* [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax]]
    }
  }
  if {[llength $boxes] != 2} {
    error "[llength $boxes] window memories"
  }
  lassign [lsort -integer -index 0 $boxes] west east
  return [list [lindex $west 1] [lindex $east 0] [lindex $east 1]]
}

proc snap {value grid} {
  return [expr {($value / $grid) * $grid}]
}

proc lockup_ends {} {
  set lockup [$::block findInst $::scan_lockup_name]
  if {$lockup eq "NULL"} {
    error "no lockup latch $::scan_lockup_name"
  }
  set after [flop_on_net [[$lockup findITerm Q] getNet]]
  if {$after eq "NULL"} {
    error "$::scan_lockup_name drives no scan flop directly"
  }
  return [list $lockup $after]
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
    set after [next_flop $first]
    set last $first
    while {[set next [next_flop $last]] ne "NULL"} {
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
  lockup_removed {
    # the lockup latch taken out, its first clk flop fed by the last pclk flop
    lassign [lockup_ends] lockup after
    set before [[$lockup findITerm D] getNet]
    odb::dbInst_destroy $lockup
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect $before
  }
  lockup_on_clk {
    # the lockup latch clocked like the clk flop that it feeds
    lassign [lockup_ends] lockup after
    [$lockup findITerm CLK] disconnect
    [$lockup findITerm CLK] connect [[$after findITerm CLK] getNet]
  }
  chain_cut {
    # 200 flops of chain 3 cut out from position 200, the rest joined up,
    # which leaves it more than 10% short in every product (1,036 of 1,236
    # flops in the base)
    set order [open $::env(SCAN_ORDER)]
    set first NULL
    while {[gets $order line] >= 0} {
      if {[regexp {^3 200 (\S+)$} $line -> name]} {
        set first [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
    }
    close $order
    if {$first eq "NULL"} {
      error "no flop at position 200 of chain 3"
    }
    set last $first
    for {set count 1} {$count < 200} {incr count} {
      set last [next_flop $last]
      if {$last eq "NULL"} {
        error "chain 3 is not joined directly flop to flop after position 200"
      }
    }
    set after [next_flop $last]
    set before [[$first findITerm SI] getNet]
    [$first findITerm SI] disconnect
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect $before
  }
  array_in_read_data {
    # eight registers of engine 0 moved side by side into the part of the
    # read-data registers' box that lies within the SAD column in x
    set boxes [lmap inst [registers u_fetch.u_port.r_slot*] {$inst getBBox}]
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lassign [sad_column] column_west column_east
    set site [[lindex [$block getRows] 0] getSite]
    set x [snap [expr {(max($x1, $column_west) + min($x2, $column_east)) / 2}] [$site getWidth]]
    set y [snap [expr {($y1 + $y2) / 2}] [$site getHeight]]
    foreach inst [lrange [registers {u_sad.g_engine\[0\]*}] 0 7] {
      $inst setLocation $x $y
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }
  array_east {
    # an engine register moved east of the column, into the channel beyond
    # the east window memory, at its own height
    lassign [sad_column] column_west column_east east_edge
    set inst [lindex [registers {u_sad.g_engine\[0\]*}] 0]
    set site [[lindex [$block getRows] 0] getSite]
    set x [snap [expr {$east_edge + round(2 * $fp_macro_halo * [$block getDbUnitsPerMicron])}] [$site getWidth]]
    $inst setLocation $x [[$inst getBBox] yMin]
  }
  default {
    error "unknown mutation $::env(MUTATION)"
  }
}

write_def $::env(OUT_DEF)
