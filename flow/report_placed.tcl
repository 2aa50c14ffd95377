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

# failing endpoints by unit, with each path's register ends, cells and the
# wires' share of its data delay
proc unit_of {name} {
  set parts [split [regsub {/[^/]*$} $name ""] .]
  if {[llength $parts] < 3} {
    return [lindex $parts 0]
  }
  return [join [lrange $parts 0 1] .]
}

set failing [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
set classes [dict create]
set table [open $report_dir/placed_failing.txt w]
puts $table "# failing endpoints at SS, ideal clocks: slack (ps), cells on the data path, wires' share of its delay, end and start"
foreach path $failing {
  set cells 0
  set wire 0.0
  set first ""
  set last 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$first eq ""} {
      set first $arrival
    } elseif {[get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $arrival - $previous}]
    } else {
      incr cells
    }
    set previous $arrival
    set last $arrival
  }
  set data [expr {$last - $first}]
  set share [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  puts $table [format "%7.1f %4d %5.1f%%  %s <- %s" $slack $cells $share $end $start]
  set class "[unit_of $end] <- [unit_of $start]"
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack 0 0.0]
  }
  lassign [dict get $classes $class] count worst most_cells share_sum
  dict set classes $class [list [incr count] [expr {min($worst, $slack)}] [expr {max($most_cells, $cells)}] \
    [expr {$share_sum + $share}]]
}
puts $table ""
puts $table "# by unit of the end and of the start: endpoints, worst slack (ps), most cells, mean wire share"
dict for {class figures} $classes {
  lassign $figures count worst most_cells share_sum
  puts $table [format "%4d %7.1f %4d %5.1f%%  %s" $count $worst $most_cells [expr {$share_sum / $count}] $class]
}
close $table
