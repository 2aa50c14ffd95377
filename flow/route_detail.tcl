source flow/load_corners.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
source flow/constraints.tcl
unset_case_analysis [get_ports $place_free_ports]

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# the guides of the judged global route, unless the database lost them
set has_guides 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set has_guides 1
    break
  }
}
if {!$has_guides} {
  set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
  global_route -congestion_iterations 100
}

detailed_route -output_drc $report_dir/route_detail_drc.rpt -verbose 1

# repair on extracted wires, which reroutes what it changes; the constraints
# are read again on extracted wires first, so that the port budgets'
# reference register is chosen with its wires
set extract_rules $rcx_rules
extract_for_timing $extract_rules
source flow/constraints.tcl
unset_case_analysis [get_ports $place_free_ports]
repair_on_extracted_wires $routed_setup_margin $routed_hold_margin $extract_rules

filler_placement $filler_masters
global_connect
check_placement -verbose

# the kit has no antenna rules, so this only confirms that none is broken
set antenna_count [check_antennas -report_file $report_dir/route_detail_antennas.txt]
check_routed_wiring

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# router violations, read afresh
drt::check_drc -output_file $report_dir/route_detail_check.rpt
set violation_count 0
set file [open $report_dir/route_detail_check.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match -nocase "*violation type*" $line]} {
    incr violation_count
  }
}
close $file

# reports hold the scan ports as the constraints do
source flow/constraints.tcl
extract_for_timing $extract_rules
set report_stage route_detail
source flow/report_stage.tcl

set summary [open $report_dir/route_detail_timing.txt a]
puts $summary "antenna_violations $antenna_count"
puts $summary "router_violations $violation_count"
close $summary
