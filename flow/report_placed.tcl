source flow/load.tcl
read_db $::env(IN_DB)
source flow/constraints.tcl
estimate_parasitics -placement

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

report_checks -path_delay max -group_path_count $report_path_count -unique_paths_to_endpoint -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/placed_setup_paths.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $report_dir/placed_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/placed_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_limits.txt

tee -variable setup_wns -quiet {report_wns -digits 1}
tee -variable setup_tns -quiet {report_tns -digits 1}
tee -variable hold_wns -quiet {report_worst_slack -min -digits 1}

set summary [open $report_dir/placed_timing.txt w]
puts $summary "# slow corner (SS, 0.63 V, 100 C), derates of the constraints, ideal clocks, placement parasitics; times in ps"
puts $summary "setup_wns [lindex $setup_wns end]"
puts $summary "setup_tns [lindex $setup_tns end]"
puts $summary "hold_worst_slack [lindex $hold_wns end]"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  if {[llength $paths] > 0} {
    puts $summary "setup_worst_slack_$name [format %.1f [get_property [lindex $paths 0] slack]]"
  }
}
close $summary
