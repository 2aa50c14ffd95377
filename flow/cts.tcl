source flow/load_corners.tcl
read_db $::env(IN_DB)
source flow/constraints.tcl
unset_case_analysis [get_ports $place_free_ports]

set block [ord::get_db_block]

# the tree builder would give the memories a macro tree of their own, far
# ahead of the registers, so their clock pins are taken off before the tree
# and hung on its register leaves after it
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $macro_clock_pin]
    lappend macro_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# clock trees
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_slew $cts_max_slew -apply_ndr $cts_ndr

# leaf nets of the register tree: driven by a tree buffer, with no clock gate
# between them and the clock port; returns the port net or NULL
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc leaf_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match {BUF*} $master] && ![string match {INV*} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

set leaf_nets {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getInst] getMaster] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $leaf_nets [$net getName]]} {
    continue
  }
  set root [leaf_root $net]
  if {$root ne "NULL"} {
    dict set leaf_nets [$net getName] [$root getName]
  }
}

# each memory gets a buffer of its own beside its clock pin, driven from the
# net that feeds the nearest leaf buffer, so that it sees a leaf's latency
# without loading that leaf's wire
set macro_index 0
foreach {iterm net_name} $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set best_driver NULL
  set best_distance 0
  dict for {leaf root} $leaf_nets {
    if {$root ne $net_name} {
      continue
    }
    set driver [driver_of [$block findNet $leaf]]
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best_driver eq "NULL" || $distance < $best_distance} {
      set best_driver $driver
      set best_distance $distance
    }
  }
  if {$best_driver eq "NULL"} {
    error "no register leaf of $net_name for [[$iterm getInst] getName]"
  }
  set leaf_buffer [$best_driver getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  $iterm connect $feed
  set pin_name "[[$iterm getInst] getName]/$macro_clock_pin"
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $pin_name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_macro_$macro_index -net_name clknet_macro_$macro_index
  puts "$pin_name fed beside [$leaf_buffer getName], [ord::dbu_to_microns $best_distance] um away"
  incr macro_index
}
detailed_placement
global_connect

# constraints again with the tree: clocks propagated, port budgets from the mean arrival
set ::clock_tree_built 1
source flow/constraints.tcl
unset_case_analysis [get_ports $place_free_ports]
estimate_parasitics -placement

# scan chains by clock leaf, before any hold repair
source flow/scan_reorder.tcl
estimate_parasitics -placement
repair_effort_level $repair_effort

repair_timing -setup_margin $cts_setup_margin -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

write_db $::env(OUT_DB)

# reports hold the scan ports as the constraints do
source flow/constraints.tcl
estimate_parasitics -placement
set report_stage cts
source flow/report_stage.tcl
