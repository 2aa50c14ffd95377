# The register clock tree of one routed database at one corner: its cells by
# level and by side of the register clock gates, the wire capacitance of its
# nets against the pin capacitance of their loads, the clock-pin slew and
# arrival of the registers, each memory's clock lead on the register mean,
# and at TT with the workload's activity the power of the tree's cells by
# part.
source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting DATABASE frozen]
set corner [setting CORNER tt]
set label "clock tree $database $corner"

proc fail {item detail} {
  puts "FAIL $::label $item: $detail"
  exit 1
}

proc readable {path} {
  if {![file readable $path] || [file isdirectory $path]} {
    fail inputs "$path is missing"
  }
  return $path
}

if {$corner ni {ss tt ff}} {
  fail inputs "CORNER must be ss, tt or ff, not $corner"
}
set netlist [readable [setting NETLIST ""]]
set spef [readable [setting SPEF ""]]
set sdc [readable [setting SDC ""]]
set report [setting REPORT ""]
if {$report eq ""} {
  fail inputs "REPORT names no file"
}
set lib_dir [setting LIB_DIR ""]
set activity_file [setting ACTIVITY ""]

# the corner's Liberty, of the kit or of the updated kit's copies
set corner_name [dict get {ss SS tt TT ff FF} $corner]
set libraries {}
foreach lib $slow_libs {
  set lib [string map [list _SS_ _${corner_name}_] $lib]
  if {$lib_dir eq ""} {
    lappend libraries [readable $lib]
  } elseif {[file readable $lib_dir/[file tail $lib]]} {
    lappend libraries $lib_dir/[file tail $lib]
  } else {
    lappend libraries [readable $lib_dir/[regsub {\.gz$} [file tail $lib] ""]]
  }
}

if {[catch {
  sta::set_thread_count [setting THREADS 4]
  sta::suppress_msg 1212 198
  foreach lib $libraries {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $design_top
  read_sdc $sdc
  read_spef $spef
} message]} {
  fail timer [lindex [split $message \n] 0]
}
set scene [sta::cmd_scene]

# workload activity, as the power report reads it: one entry per pin or port
set annotated 0
if {$activity_file ne ""} {
  if {$corner ne "tt"} {
    fail inputs "the workload's activity is read at TT only"
  }
  set activity [dict create]
  set file [open [readable $activity_file]]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {![regexp {^\s*set\s+"?::so::activity\(} $line]} {
      continue
    }
    if {[catch {llength $line} length] || $length != 3
        || ![regexp {^::so::activity\((.+)\)$} [lindex $line 1] -> name]
        || [llength [lindex $line 2]] != 2} {
      close $file
      fail activity "line $number of $activity_file is no activity entry"
    }
    dict set activity $name [lindex $line 2]
  }
  close $file
  foreach pin [get_pins -hierarchical *] {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[$pin net] ne "NULL" && [dict exists $activity $key]} {
      sta::set_power_pin_activity $pin {*}[dict get $activity $key]
      incr annotated
    }
  }
  foreach port [get_ports *] {
    set key [get_full_name $port]
    if {[get_property $port direction] eq "input" && [dict exists $activity $key]} {
      sta::set_power_input_port_activity $port {*}[dict get $activity $key]
    }
  }
  if {$annotated == 0} {
    fail activity "no pin of the netlist has an entry in $activity_file"
  }
}

# The tree from the clock port: buffers and inverters pass the clock on,
# a register clock gate passes it on behind its enable; registers and
# memories are its sinks. Each net keeps its level (the cells between it
# and the port) and its side (ahead of every gate, or behind one).
set registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] ni $macro_masters} {
    dict set registers [get_full_name $pin] 1
  }
}
set queue {}
foreach port_name [setting CLOCK_PORTS {clk pclk}] {
  lappend queue [list [get_nets $port_name] 0 ungated]
}
set nets {}
set cells {}
set sinks {}
set other {}
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net level side
  lappend nets $net $level $side
  foreach pin [get_pins -of_objects $net] {
    if {[$pin is_driver]} {
      continue
    }
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    set cell [$inst liberty_cell]
    set name [get_full_name $pin]
    if {$master in $macro_masters} {
      lappend sinks memory $pin $level $side
    } elseif {[dict exists $registers $name]} {
      lappend sinks register $pin $level $side
    } elseif {[string match {DHL*} $master] || [string match {DLL*} $master]} {
      lappend sinks latch $pin $level $side
    } elseif {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK"} {
      set output [get_pins -of_objects $inst -filter "direction == output"]
      set kind [expr {[regexp {u_clock_gate\.u_icg$} [get_full_name $inst]] ? "memory_gate" : "gate"}]
      lappend cells $inst $kind [expr {$level + 1}] $side
      lappend queue [list [$output net] [expr {$level + 1}] [expr {$kind eq "gate" ? "gated" : $side}]]
    } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      set output [get_pins -of_objects $inst -filter "direction == output"]
      lappend cells $inst buffer [expr {$level + 1}] $side
      lappend queue [list [$output net] [expr {$level + 1}] $side]
    } else {
      lappend other $name
    }
  }
}
if {[llength $other] > 0} {
  fail tree "[llength $other] loads of the clock network are neither tree cells nor sinks: [lrange $other 0 4]"
}
set register_count [llength [dict keys $registers]]
set reached 0
foreach {kind pin level side} $sinks {
  if {$kind eq "register"} {
    incr reached
  }
}
if {$reached != $register_count} {
  fail tree "the tree reaches $reached of $register_count register clock pins"
}

# nets by level and side: wire and pin capacitance in fF
set table [dict create]
set spef_nets 0
foreach {net level side} $nets {
  set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
  set pins [expr {[$net pin_capacitance $scene max] * 1e15}]
  if {$wire > 0.0} {
    incr spef_nets
  }
  dict set table $level,$side nets [expr {[dict exists $table $level,$side nets] ? [dict get $table $level,$side nets] + 1 : 1}]
  foreach {key value} [list wire $wire pins $pins] {
    set old [expr {[dict exists $table $level,$side $key] ? [dict get $table $level,$side $key] : 0.0}]
    dict set table $level,$side $key [expr {$old + $value}]
  }
}
if {$spef_nets * 2 < [llength $nets] / 3} {
  fail parasitics "only $spef_nets of [expr {[llength $nets] / 3}] clock nets carry wire capacitance from $spef"
}
foreach {kind pin level side} $sinks {
  set key $level,$side
  dict set table $key $kind [expr {[dict exists $table $key $kind] ? [dict get $table $key $kind] + 1 : 1}]
}
set masters [dict create]
set power_parts [dict create]
foreach {inst kind level side} $cells {
  set master [get_property $inst ref_name]
  set key $level,$side
  dict set table $key cells,$master [expr {[dict exists $table $key cells,$master] ? [dict get $table $key cells,$master] + 1 : 1}]
  if {$annotated} {
    lassign [sta::instance_power $inst $scene] internal switching leakage
    set part "$side $kind"
    set old [expr {[dict exists $power_parts $part] ? [dict get $power_parts $part] : {0 0 0 0}}]
    dict set power_parts $part [list [expr {[lindex $old 0] + 1}] [expr {[lindex $old 1] + $internal * 1e3}] \
      [expr {[lindex $old 2] + $switching * 1e3}] [expr {[lindex $old 3] + $leakage * 1e3}]]
  }
}

set out [open $report w]
puts $out "Register clock tree, database $database, corner $corner_name"
puts $out ""
puts $out "netlist      $netlist"
puts $out "parasitics   $spef"
puts $out "constraints  $sdc"
if {$annotated} {
  puts $out "activity     $activity_file ($annotated pins)"
}
puts $out ""
puts $out [format "%-5s %-8s %5s %8s %8s %6s %9s %6s  %s" level side nets "wire fF" "pins fF" wire% registers memory cells]
set total_wire {ungated 0.0 gated 0.0}
set total_pins {ungated 0.0 gated 0.0}
foreach key [lsort -dictionary [dict keys $table]] {
  lassign [split $key ,] level side
  set entry [dict get $table $key]
  set wire [expr {[dict exists $entry wire] ? [dict get $entry wire] : 0.0}]
  set pins [expr {[dict exists $entry pins] ? [dict get $entry pins] : 0.0}]
  dict set total_wire $side [expr {[dict get $total_wire $side] + $wire}]
  dict set total_pins $side [expr {[dict get $total_pins $side] + $pins}]
  set cell_list {}
  dict for {field value} $entry {
    if {[string match cells,* $field]} {
      lappend cell_list "[regsub {_ASAP7_75t_} [string range $field 6 end] _] $value"
    }
  }
  puts $out [format "%-5d %-8s %5s %8.1f %8.1f %6.1f %9s %6s  %s" $level $side \
    [expr {[dict exists $entry nets] ? [dict get $entry nets] : 0}] $wire $pins \
    [expr {$wire + $pins > 0 ? 100.0 * $wire / ($wire + $pins) : 0.0}] \
    [expr {[dict exists $entry register] ? [dict get $entry register] : 0}] \
    [expr {[dict exists $entry memory] ? [dict get $entry memory] : 0}] [join $cell_list ", "]]
}
foreach side {ungated gated} {
  set wire [dict get $total_wire $side]
  set pins [dict get $total_pins $side]
  puts $out [format "%-14s %14.1f %8.1f %6.1f" "all $side" $wire $pins [expr {$wire + $pins > 0 ? 100.0 * $wire / ($wire + $pins) : 0.0}]]
  puts "tree_cap $side wire [format %.1f $wire] pins [format %.1f $pins] fF"
}
puts $out ""
puts $out "Levels count the cells between the clock port and a net. Ungated nets lie"
puts $out "ahead of every register clock gate and toggle in every cycle; a memory's"
puts $out "gate keeps its net's side. Pins are the loads' pin capacitance (maximum)."

# registers' clock pins: slew and arrival (the mean of early and late)
set slews {}
set arrivals {}
foreach {kind pin level side} $sinks {
  if {$kind ne "register"} {
    continue
  }
  set slew [get_property $pin slew_max_rise]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $slew] || ![string is double -strict $early] || ![string is double -strict $late]} {
    fail timing "[get_full_name $pin] has no clock slew or arrival"
  }
  lappend slews $slew
  lappend arrivals [expr {($early + $late) / 2.0}]
}
set slews [lsort -real $slews]
set arrivals [lsort -real $arrivals]
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
proc quantile {sorted share} {
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}
set register_mean [mean $arrivals]
puts $out ""
puts $out [format "register clock pins  %d" [llength $slews]]
puts $out [format "clock-pin slew ps    mean %.1f, 99%% %.1f, max %.1f" [mean $slews] [quantile $slews 0.99] [lindex $slews end]]
puts $out [format "insertion delay ps   min %.1f, mean %.1f, max %.1f, range %.1f" [lindex $arrivals 0] $register_mean \
  [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
puts [format "clock_slew max %.1f mean %.1f ps" [lindex $slews end] [mean $slews]]
puts [format "insertion min %.1f mean %.1f max %.1f range %.1f ps" [lindex $arrivals 0] $register_mean \
  [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

# each memory: clock lead on the register mean (its memory-input hold cells
# are counted by memory in the hold report)
puts $out ""
puts $out [format "%-24s %9s %9s" memory "clock ps" "lead ps"]
foreach {kind pin level side} $sinks {
  if {$kind ne "memory"} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set arrival [expr {($early + $late) / 2.0}]
  set memory [regsub {\.u_ram$} [get_full_name [$pin instance]] ""]
  puts $out [format "%-24s %9.1f %9.1f" $memory $arrival [expr {$arrival - $register_mean}]]
  puts [format "memory %s lead %.1f ps" $memory [expr {$arrival - $register_mean}]]
}
puts $out ""
puts $out "A lead is the memory's clock arrival less the register mean, negative ahead."

if {$annotated} {
  puts $out ""
  puts $out [format "%-20s %6s %10s %10s %10s %10s" part cells internal switching leakage "total mW"]
  set sum 0.0
  foreach part [lsort [dict keys $power_parts]] {
    lassign [dict get $power_parts $part] count internal switching leakage
    set total [expr {$internal + $switching + $leakage}]
    set sum [expr {$sum + $total}]
    puts $out [format "%-20s %6d %10.4f %10.4f %10.4f %10.4f" $part $count $internal $switching $leakage $total]
    puts [format "power %s %.4f mW" [string map {" " _} $part] $total]
  }
  puts $out [format "%-20s %6s %10s %10s %10s %10.4f" all "" "" "" "" $sum]
  puts $out ""
  puts $out "A cell's switching power is that of the net that it drives, register clock"
  puts $out "pins included; the registers' internal clock-pin power is in the power report."
}
close $out
puts "pass $label"
