source flow/load_corners.tcl
source flow/macro_clock.tcl
read_db $::env(IN_DB)
source flow/constraints.tcl
unset_case_analysis [get_ports $place_free_ports]

set block [ord::get_db_block]

# Each memory's clock passes its own gate (u_clock_gate in its wrapper). The
# tree builder would give the memories a macro tree of their own, far ahead
# of the registers, so each gate's clock pin is taken off before the tree and
# hung on the register tree after it, with a buffer between the gate and the
# memory's clock pin: the gate alone cannot drive the pin within the clock
# slew limit. A memory's clock must reach it through its gate.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin_net [[$inst findITerm $macro_clock_pin] getNet]
  set gate NULL
  foreach iterm [$pin_net getITerms] {
    if {[$iterm isOutputSignal] && [string match $macro_gate_masters [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL"} {
    error "the clock pin of [$inst getName] is not driven by a clock gate"
  }
  set gate_clock [$gate findITerm $macro_gate_clock_pin]
  lappend macro_gates $inst $gate [[$gate_clock getNet] getName]
  $gate_clock disconnect
}

# clock trees
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_slew $cts_max_slew -apply_ndr $cts_ndr

set leaf_nets [macro_leaf_nets]

# each memory's gate is driven from the net that feeds the register leaf
# buffer nearest the memory's clock pin, so that it sees a leaf's latency
# without loading that leaf's wire; the gate and a buffer stand beside the pin
set macro_index 0
set macro_pin_buffers {}
foreach {macro gate net_name} $macro_gates {
  set iterm [$macro findITerm $macro_clock_pin]
  lassign [$iterm getAvgXY] found x y
  lassign [macro_leaf_feed $macro $leaf_nets $net_name] leaf_buffer best_distance
  set feed [[$leaf_buffer findITerm A] getNet]
  [$gate findITerm $macro_gate_clock_pin] connect $feed
  # outside the memory's edge that holds the pin
  set box [$macro getBBox]
  set offset [ord::microns_to_dbu $macro_gate_offset]
  if {abs($x - [$box xMin]) <= abs([$box xMax] - $x)} {
    $gate setLocation [expr {$x - $offset}] $y
  } else {
    $gate setLocation [expr {$x + $offset}] $y
  }
  set pin_name "[$macro getName]/$macro_clock_pin"
  insert_buffer -buffer_cell $macro_buffer_master -load_pins [get_pins $pin_name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_macro_$macro_index -net_name clknet_macro_$macro_index
  puts "$pin_name gated by [$gate getName], fed beside [$leaf_buffer getName], [ord::dbu_to_microns $best_distance] um away"
  lappend macro_pin_buffers $gate [[macro_driver_of [$iterm getNet]] getInst]
  incr macro_index
}
detailed_placement

# The buffer takes the free site nearest the pin, and a gate placed before it
# was pushed up to 15 um away (run gate-1), which put a wire on the gate's
# weak output. Each gate now takes its buffer's site, and the legalizer
# moves it to the nearest free one.
foreach {gate buffer} $macro_pin_buffers {
  lassign [$buffer getLocation] bx by
  $gate setLocation $bx $by
  $gate swapMaster [[ord::get_db] findMaster $macro_gate_master]
}
detailed_placement
foreach {gate buffer} $macro_pin_buffers {
  lassign [$gate getLocation] gx gy
  lassign [$buffer getLocation] bx by
  puts [format "%s: %s, %.2f um from its buffer" [$gate getName] $macro_gate_master \
    [ord::dbu_to_microns [expr {abs($gx - $bx) + abs($gy - $by)}]]]
}
global_connect

# constraints again with the tree: clocks propagated, port budgets from the
# mean arrival. The reference register of the port budgets is chosen from the
# arrivals at the time the constraints are read, so the wires are estimated
# first: on a tree without wires it was a register 3.7 ps early at FF, which
# every clk port paid in hold (release-4).
set ::clock_tree_built 1
estimate_parasitics -placement
source flow/constraints.tcl
unset_case_analysis [get_ports $place_free_ports]
estimate_parasitics -placement

# The memories' inputs need 50 ps of hold, and a memory hung at a leaf came
# 15 to 50 ps after the register mean, so thousands of hold buffers sat on
# its inputs. Each memory is moved up the tree, a level at a time, to the
# feed whose arrival at the fast corner lies nearest macro_clock_lead ps
# ahead of the register mean, while its input paths keep their setup margin.
# The placement estimate put a long clock wire up to 50 ps late (R29), so
# the global route stage chooses again on the routes.
set macro_branches {}
foreach {macro gate net_name} $macro_gates {
  lappend macro_branches $macro $gate [macro_levels [[$gate findITerm $macro_gate_clock_pin] getNet] $macro_clock_levels_up]
}
foreach line [macro_choose_leads $macro_branches -placement $cts_setup_margin] {
  puts $line
}
estimate_parasitics -placement

# scan chains by clock leaf, before any hold repair
source flow/scan_reorder.tcl

# the spare flops are on their leaves now, and no repair may touch them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_effort_level $repair_effort

# Hold is left to the routing stages, which see the clock wires routed: the
# placement estimate put the memories' clocks 10 to 40 ps later against the
# registers than the routed tree did. The repair here mends only the paths
# that miss, with few cells: a full repair resized 7,522 cells in release-4,
# the input ports' buffers among them, and padded hold on placement
# estimates (175 hold cells, 68 on m_axi_rdata, against 6 in signoff-10).
repair_setup_failing_paths $cts_setup_margin
detailed_placement
check_placement -verbose

write_db $::env(OUT_DB)

# reports hold the scan ports as the constraints do
source flow/constraints.tcl
estimate_parasitics -placement
set report_stage cts
source flow/report_stage.tcl
