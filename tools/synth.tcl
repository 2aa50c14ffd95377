set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set report_dir $::env(REPORT_DIR)
source flow/settings.tcl
file mkdir $out_dir $report_dir

set_thread_count $thread_count
read_liberty {*}$slow_libs
set_dont_use $synth_dont_use
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

# the engine count can be overridden for the size runs that set ENGINES
if {[info exists ::env(ENGINES)]} {
  read_rtl -parameter ENGINES=$::env(ENGINES)
}
# defines that select a form of the RTL
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    read_rtl -define $define
  }
}
read_rtl -top $design_top {*}$rtl_files

# registers keep their names and polarity for the equivalence check and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low $tie_low -high $tie_high
set_layout_estimate -figures [list leak_price $synth_leak_price]

read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates stay, also those that the reset holds open
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

write_netlist $out_dir/$design_top.v
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cell_usage.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
report_estimate > $report_dir/synth_estimate.txt

# cell counts of the written netlist: macros out, clock gates in; logic_cells leaves buffers and ties out
write_cell_counts -netlist $out_dir/$design_top.v -top $design_top $report_dir/synth_counts.txt
set cells 0
set logic_cells 0
set clock_gate_count 0
set flops 0
set std_area 0.0
set macro_area 0.0
array set by_vt {}
set counts [open $report_dir/synth_counts.txt]
foreach line [split [read $counts] "\n"] {
  if {[llength $line] != 3 || ![string is integer [lindex $line 0]] || [lindex $line 2] eq "cells"} {
    continue
  }
  lassign $line count area ref
  set lib_cell [get_lib_cells $ref]
  if {[lsearch -exact $macro_masters $ref] >= 0} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells $count
  set std_area [expr {$std_area + $area}]
  if {![get_property $lib_cell is_buffer] && ![string match TIE* $ref]} {
    incr logic_cells $count
  }
  if {[string match ICG* $ref]} {
    incr clock_gate_count $count
  }
  if {[string match DFF* $ref]} {
    incr flops $count
  }
  regexp {_ASAP7_75t_(\w+)$} $ref -> vt
  incr by_vt($vt) $count
}
close $counts

set figures [open $report_dir/synth_figures.txt w]
puts $figures "cells $cells"
puts $figures "logic_cells $logic_cells"
puts $figures "flops $flops"
puts $figures "clock_gates $clock_gate_count"
puts $figures "std_cell_area_um2 [format %.3f $std_area]"
puts $figures "macro_liberty_area_um2 [format %.3f $macro_area]"
foreach vt [lsort [array names by_vt]] {
  puts $figures "cells_$vt $by_vt($vt) share [format %.4f [expr {double($by_vt($vt)) / $cells}]]"
}
close $figures
puts "standard cells $cells (clock gates $clock_gate_count, flops $flops), logic_cells $logic_cells"

set slvt_share [expr {[info exists by_vt(SL)] ? double($by_vt(SL)) / $cells : 0.0}]
if {$slvt_share > $synth_slvt_share_max} {
  puts "error: SLVT share [format %.3f $slvt_share] is over $synth_slvt_share_max"
  exit 1
}
