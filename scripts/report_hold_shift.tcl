# Hold slack of every endpoint of a tree-stage database on placement
# parasitics and again on global-route parasitics, with no repair between,
# and how much of each change comes from the clocks and how much from the
# data path: which ends a global-route repair has to mend, and why.
source flow/load_corners.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
source flow/constraints.tcl
unset_case_analysis [get_ports $place_free_ports]

set margin $route_hold_margin
set paths_per_search 200000

# endpoint: slack, launch arrival at the first data pin, end arrival, capture clock
proc hold_ends {} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count $::paths_per_search -endpoint_path_count 1 \
      -slack_max 100] {
    set points [get_property $path points]
    set first [get_property [lindex $points 0] arrival]
    dict set ends [get_full_name [get_property $path endpoint]] [list [get_property $path slack] $first \
      [get_property $path arrival] [expr {[$path target_clk_delay] * 1e12}]]
  }
  return $ends
}

estimate_parasitics -placement
set placed [hold_ends]

set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_iterations 100
estimate_parasitics -global_routing
set routed [hold_ends]

set count 0
set clock_sum 0.0
set data_sum 0.0
set capture_sum 0.0
set rows {}
dict for {end figures} $routed {
  lassign $figures slack first arrival capture
  if {$slack >= $margin || ![dict exists $placed $end]} {
    continue
  }
  lassign [dict get $placed $end] slack0 first0 arrival0 capture0
  if {$slack0 < $margin} {
    continue
  }
  incr count
  set launch_change [expr {$first - $first0}]
  set data_change [expr {($arrival - $first) - ($arrival0 - $first0)}]
  set capture_change [expr {$capture - $capture0}]
  set clock_sum [expr {$clock_sum + $launch_change}]
  set data_sum [expr {$data_sum + $data_change}]
  set capture_sum [expr {$capture_sum + $capture_change}]
  lappend rows [list $slack $slack0 $launch_change $data_change $capture_change $end]
}
set under_placed 0
dict for {end figures} $placed {
  if {[lindex $figures 0] < $margin} {
    incr under_placed
  }
}
set under_routed 0
dict for {end figures} $routed {
  if {[lindex $figures 0] < $margin} {
    incr under_routed
  }
}
puts "hold_ends_under_margin placed $under_placed global_route $under_routed new $count"
if {$count > 0} {
  puts [format "mean_change_of_new_ends launch_clock_to_first_pin %.1f data_path %.1f capture_clock %.1f ps" \
    [expr {$clock_sum / $count}] [expr {$data_sum / $count}] [expr {$capture_sum / $count}]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
  puts [format "%7.1f %7.1f launch %+6.1f data %+6.1f capture %+6.1f %s" {*}$row]
}
