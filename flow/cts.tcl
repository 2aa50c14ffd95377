source flow/load_corners.tcl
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

# each memory's gate is driven from the net that feeds the register leaf
# buffer nearest the memory's clock pin, so that it sees a leaf's latency
# without loading that leaf's wire; the gate and a buffer stand beside the pin
set macro_index 0
set macro_pin_buffers {}
foreach {macro gate net_name} $macro_gates {
  set iterm [$macro findITerm $macro_clock_pin]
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
    error "no register leaf of $net_name for [$macro getName]"
  }
  set leaf_buffer [$best_driver getInst]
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
  lappend macro_pin_buffers $gate [[driver_of [$iterm getNet]] getInst]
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
proc macro_clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clk arrival at [get_full_name $pin] in the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

proc register_mean {corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[sta::sta_to_db_inst $cell] getMaster] ne "NULL" && [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [macro_clock_arrival $pin $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc upstream_net {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set master [[[$driver getInst] getMaster] getName]
  if {![string match {BUF*} $master] && ![string match {INV*} $master]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc macro_input_setup {inst} {
  set pins [get_pins -quiet [$inst getName]/* -filter "direction == input"]
  set paths [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc gate_enable_setup {gate} {
  global macro_gate_enable_pin
  set paths [find_timing_paths -to [get_pins [$gate getName]/$macro_gate_enable_pin] -path_delay max \
    -corner slow -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no setup path to the enable of [$gate getName]"
  }
  return [get_property [lindex $paths 0] slack]
}

set macro_branches {}
foreach {macro gate net_name} $macro_gates {
  set feed [[$gate findITerm $macro_gate_clock_pin] getNet]
  set levels [list $feed]
  for {set level 1} {$level <= $macro_clock_levels_up} {incr level} {
    set feed [upstream_net $feed]
    if {$feed eq "NULL" || [llength [$feed getBTerms]] > 0} {
      break
    }
    lappend levels $feed
  }
  lappend macro_branches $macro $gate $levels
}

proc hang_macro_gate {gate net} {
  global macro_gate_clock_pin
  set iterm [$gate findITerm $macro_gate_clock_pin]
  $iterm disconnect
  $iterm connect $net
}

set fast_mean [register_mean fast]
set trials {}
for {set level 0} {$level <= $macro_clock_levels_up} {incr level} {
  foreach {macro gate levels} $macro_branches {
    hang_macro_gate $gate [lindex $levels [expr {min($level, [llength $levels] - 1)}]]
  }
  estimate_parasitics -placement
  foreach {macro gate levels} $macro_branches {
    if {$level >= [llength $levels]} {
      continue
    }
    set macro_arrival [macro_clock_arrival [get_pins [$macro getName]/$macro_clock_pin] fast]
    dict set trials [$macro getName] $level [list [expr {$macro_arrival - $fast_mean}] [macro_input_setup $macro] \
      [gate_enable_setup $gate]]
  }
}

# The lowest level that puts the memory at least macro_clock_lead ahead of
# the register mean, or else the earliest level, where both the memory's
# inputs and its gate's enable keep their setup margin. The levels lie about
# 17 ps apart, and a rule of the nearest level let a memory land after the
# mean (u_win_mem0 in release-4, 104 more hold cells on its inputs).
#
# Where no level reaches the lead on the estimate, the highest level that
# keeps the margins is taken: the placement estimate puts a long clock wire
# up to 50 ps late (R29), and hung one level higher the band memories came
# out as late as one level lower on the estimate (run gate-3). The routed
# stage reports give each memory's input and gate-enable slack for the check.
foreach {macro gate levels} $macro_branches {
  set best 0
  set highest ""
  set reached 0
  dict for {level trial} [dict get $trials [$macro getName]] {
    lassign $trial from_mean setup enable_setup
    if {$setup < $cts_setup_margin + $macro_setup_guard || $enable_setup < $cts_setup_margin + $macro_setup_guard} {
      continue
    }
    set highest $level
    if {!$reached && $from_mean <= -$macro_clock_lead} {
      set best $level
      set reached 1
    }
  }
  if {!$reached && $highest ne ""} {
    set best $highest
  }
  hang_macro_gate $gate [lindex $levels $best]
  set trial [dict get $trials [$macro getName] $best]
  puts [format "%s/%s hung %d levels up: %.1f ps from the fast register mean, input setup %.1f ps, gate enable setup %.1f ps" \
    [$macro getName] $macro_clock_pin $best {*}$trial]
  dict for {level trial} [dict get $trials [$macro getName]] {
    puts [format "  trial %d levels up: %.1f ps from the fast register mean, input setup %.1f ps, gate enable setup %.1f ps" \
      $level {*}$trial]
  }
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
