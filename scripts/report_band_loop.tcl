source flow/settings.tcl
set_thread_count $::env(THREADS)

# one corner, SS, on a routed view: netlist and its SPEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set lib_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : ""}]
foreach lib $slow_libs {
  set tail [file tail $lib]
  if {$lib_dir ne "" && $lib ni $macro_libs} {
    set plain [regsub {\.gz$} $tail ""]
    set lib [expr {[file readable $lib_dir/$tail] ? "$lib_dir/$tail" : "$lib_dir/$plain"}]
  }
  read_liberty $lib
}
read_verilog $::env(VIEW_DIR)/$design_top.v
link_design $design_top
read_spef $::env(VIEW_DIR)/${design_top}_ss.spef
set ::clock_tree_built 1
source $::env(MODE_SDC)

# the band accumulate: read data of each band memory to its own write data
set format {-format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1}
for {set bank 0} {$bank < 4} {incr bank} {
  set memory u_prop.u_band_mem$bank.u_ram
  set read_data [get_pins $memory/rd_out*]
  set write_data [get_pins $memory/wd_in*]
  if {[llength $read_data] != 64 || [llength $write_data] != 64} {
    error "$memory: [llength $read_data] read data and [llength $write_data] write data pins, 64 each expected"
  }
  puts "== band memory $bank: setup, read data to write data"
  report_checks -path_delay max -from $read_data -to $write_data {*}$format
  set paths [find_timing_paths -from $read_data -to $write_data -path_delay max -group_path_count 64 -endpoint_path_count 1]
  set slacks [lmap path $paths {get_property $path slack}]
  puts [format "band_loop_setup bank %d worst %.1f ps, %d of 64 write data bits under zero" $bank \
    [tcl::mathfunc::min {*}$slacks] [llength [lsearch -all -inline -regexp [lmap slack $slacks {expr {$slack < 0 ? "miss" : "meet"}}] miss]]]

  puts "== band memory $bank: setup to write data from any start"
  report_checks -path_delay max -to $write_data {*}$format
  puts "== band memory $bank: hold at write data"
  report_checks -path_delay min -to $write_data {*}$format
}
