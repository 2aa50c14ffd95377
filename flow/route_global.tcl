source flow/load_corners.tcl
source flow/macro_clock.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
source flow/constraints.tcl
unset_case_analysis [get_ports $place_free_ports]

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# the reserved M7 tracks are obstructions from the power grid step
set reserved_count 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
    incr reserved_count
  }
}
if {$reserved_count == 0} {
  error "no reserved $reserved_layer tracks in the database"
}

# every round is run, because the early end stops with a few edges still
# over their adjusted capacity, which this stage has to judge
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_iterations 100 -congestion_report_file $report_dir/route_global_congestion.rpt -verbose

# repair on the routes, then route what the repair moved; the constraints
# are read again on the routes' parasitics, so that the port budgets'
# reference register is chosen with its wires
estimate_parasitics -global_routing
source flow/constraints.tcl
unset_case_analysis [get_ports $place_free_ports]
estimate_parasitics -global_routing
repair_effort_level $repair_effort
global_route -start_incremental

# Design rules on the routes, with a margin: the base's scan chain 14 ends in
# a band register whose output reaches scan_out[14] across the block, and
# sign-off's extraction read its slew 5 to 9% over the limit where the
# estimate read it under (run signoff-16).
repair_design -slew_margin 15 -cap_margin 15

if {$macro_route_leads} {
  repair_timing -setup -setup_margin $route_setup_margin

  # Each memory's clock lead chosen again on the routes (R38): the gate tried
  # on the feed of the register leaf nearest the memory and on the nets above
  # it, as in the tree stage, with the routed wires of the tree. It follows
  # the setup repair, since ahead of it the speed grade's staging memory 0
  # read -71.5 ps of input setup at SS on every level (run gate-1), and comes
  # before any hold repair, whose cells it is to spare. The margin is the
  # product's (macro_route_setup_margin): a band memory of the base three
  # levels up kept 36.5 ps of input setup, under its 50 ps goal (run clock-1).
  # A net that the gate moves to keeps its old route, without the branch to
  # the gate, until the incremental route below.
  set leaf_nets [macro_leaf_nets]
  set macro_branches {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set buffer [[macro_driver_of [[$inst findITerm $macro_clock_pin] getNet]] getInst]
    set gate [[macro_driver_of [[$buffer findITerm A] getNet]] getInst]
    if {![string match $macro_gate_masters [[$gate getMaster] getName]]} {
      error "the clock of [$inst getName] is not driven by its gate through one buffer"
    }
    set root [macro_leaf_root [[$gate findITerm $macro_gate_clock_pin] getNet]]
    if {$root eq "NULL"} {
      error "the gate of [$inst getName] hangs on no net of the register tree"
    }
    lassign [macro_leaf_feed $inst $leaf_nets [$root getName]] leaf_buffer distance
    lappend macro_branches $inst $gate [macro_levels [[$leaf_buffer findITerm A] getNet] $macro_clock_levels_up_routed]
  }
  set lead_report [open $report_dir/route_global_macro_leads.txt w]
  foreach line [macro_choose_leads $macro_branches -global_routing $macro_route_setup_margin] {
    puts $line
    puts $lead_report $line
  }
  close $lead_report
}

# Hold from the registers that hold_branch_registers names is taken at
# their outputs, ahead of the muxes that they feed, so that no delay cell
# sits on the long paths through those muxes. An output that misses the
# branch margin gets one delay cell, upsized until it meets it.
proc hold_slack_through {pin} {
  set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set branch_outputs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $hold_branch_registers {
    if {[regexp -- $pattern [string map {\\ ""} $name]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend branch_outputs "$name/[[$iterm getMTerm] getName]"
        }
      }
      break
    }
  }
}
set branch_cells {}
foreach pin_name $branch_outputs {
  set slack [hold_slack_through [get_pins $pin_name]]
  if {$slack >= $hold_branch_margin} {
    continue
  }
  set net [[[ord::get_db_block] findITerm $pin_name] getNet]
  set cell [insert_buffer -buffer_cell [lindex $hold_delay_cells 0] -net [$net getName] \
    -buffer_name hold_branch -net_name hold_branch_net]
  set before $slack
  foreach master [lrange $hold_delay_cells 1 end] {
    set slack [hold_slack_through [get_pins $pin_name]]
    if {$slack >= $hold_branch_margin} {
      break
    }
    replace_cell [get_cells [$cell getName]] [get_lib_cells */$master]
  }
  set slack [hold_slack_through [get_pins $pin_name]]
  lappend branch_cells [list $pin_name [[$cell getMaster] getName] $before $slack]
}
set branch_report [open $report_dir/hold_branches.txt w]
puts $branch_report "# output, delay cell, worst hold slack before and after (ps), all corners"
foreach row $branch_cells {
  puts $branch_report [format "%-60s %-22s %7.1f %7.1f" {*}$row]
}
close $branch_report
puts "hold_branch_cells [llength $branch_cells] of [llength $branch_outputs] outputs"

if {$macro_route_leads} {
  repair_timing -hold -setup_margin $route_setup_margin -hold_margin $route_hold_margin
} else {
  repair_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin
}
detailed_placement
tee -variable route_log [list global_route -end_incremental -congestion_report_file $report_dir/route_global_congestion.rpt]
check_placement -verbose

write_db $::env(OUT_DB)

# overflow of the last route
set overflow ""
foreach line [split $route_log "\n"] {
  if {[regexp {Overflow: (\d+) tracks on (\d+) gcell edges} $line -> tracks edges]} {
    set overflow "$tracks $edges"
  }
  if {[regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $line -> edges tracks]} {
    set overflow "$tracks $edges"
  }
}
if {$overflow eq ""} {
  set overflow "0 0"
}

# reports hold the scan ports as the constraints do
source flow/constraints.tcl
estimate_parasitics -global_routing
set report_stage route_global
source flow/report_stage.tcl

set summary [open $report_dir/route_global_timing.txt a]
puts $summary "reserved_obstructions_$reserved_layer $reserved_count"
puts $summary "overflow_tracks [lindex $overflow 0]"
puts $summary "overflow_edges [lindex $overflow 1]"
close $summary
