source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting DATABASE frozen]
set label "power groups $database"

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

# inputs
set build [setting BUILD_DIR build]
switch -- $database {
  frozen {
    set netlist_default $build/flow/final/$design_top.v
    set signoff_dir $build/signoff/$design_top
    set lib_default ""
    set report_default $build/flow/reports/power_groups.txt
  }
  eco {
    set netlist_default $build/eco/final/$design_top.v
    set signoff_dir $build/signoff/$design_top-eco
    set lib_default $build/eco/kit/lib
    set report_default $build/eco/reports/power_groups.txt
  }
  metal {
    set netlist_default $build/metal/final/$design_top.v
    set signoff_dir $build/signoff/$design_top-metal
    set lib_default $build/eco/kit/lib
    set report_default $build/metal/reports/power_groups.txt
  }
  default {
    fail inputs "database $database is neither frozen, eco nor metal"
  }
}
set view_dir [setting VIEW_DIR $build/views/$database]
set netlist [readable [setting NETLIST $netlist_default]]
set spef [readable [setting SPEF $view_dir/${design_top}_tt.spef]]
set sdc [readable [setting SDC $view_dir/${design_top}_func.sdc]]
set activity_file [readable [setting ACTIVITY $signoff_dir/activity/activity.tcl]]
set signoff_report [readable [setting SIGNOFF_REPORT $signoff_dir/report.json]]
set memory_use [readable [setting MEMORY_USE $build/memuse/workload.txt]]
set limits [readable [setting LIMITS signoff/$design_top.limits.toml]]
set report [setting REPORT $report_default]
set threads [setting THREADS 4]
if {![string is integer -strict $threads] || $threads < 1 || $threads > 4} {
  fail inputs "THREADS must be 1 to 4, not $threads"
}

# TT Liberty of the kit, or of the updated kit's copies, which hold the memories too
set lib_dir [setting LIB_DIR $lib_default]
set libraries {}
foreach lib $slow_libs {
  set lib [string map {_SS_ _TT_} $lib]
  if {$lib_dir eq ""} {
    lappend libraries [readable $lib]
  } elseif {[file readable $lib_dir/[file tail $lib]]} {
    lappend libraries $lib_dir/[file tail $lib]
  } else {
    lappend libraries [readable $lib_dir/[regsub {\.gz$} [file tail $lib] ""]]
  }
}

# Read data leaves a memory on a clock-to-output arc. The timer's activity
# search crosses no such arc and starts from no clock pin, so read data and
# its fanout would keep no activity. The memories are read from temporary
# copies in which rd_out follows ce_in through a combinational arc. The
# arc's slew depends on the load alone, so rd_out keeps the kit's slew.
proc memory_copy {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "bus(rd_out)" $text]
  set tail [string range $text $start end]
  if {$start < 0
      || ![regsub {related_pin\s*:\s*"clk"\s*;} $tail {related_pin : "ce_in";} tail]
      || ![regsub {timing_type\s*:\s*rising_edge\s*;} $tail {timing_type : combinational;} tail]} {
    fail inputs "$lib has no clk to rd_out arc to rewrite"
  }
  set channel [file tempfile copy power_groups.lib]
  puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$tail"
  close $channel
  return $copy
}

# fixed memory power of the limits, as an inline table or dotted keys
set file [open $limits]
set text [read $file]
close $file
set fixed_mw {}
if {[regexp {\nmacro_mw\s*=\s*\{([^\}]*)\}} $text -> table]} {
  foreach {- master value} [regexp -all -inline {([\w.]+)\s*=\s*([-+0-9.eE]+)} $table] {
    dict set fixed_mw $master $value
  }
}
foreach {- master value} [regexp -all -inline {\nmacro_mw\.([\w.]+)\s*=\s*([-+0-9.eE]+)} $text] {
  dict set fixed_mw $master $value
}
foreach master $macro_masters {
  if {![dict exists $fixed_mw $master] || ![string is double -strict [dict get $fixed_mw $master]]} {
    fail inputs "$limits gives no macro_mw for $master"
  }
}

# The activity file is Tcl that sign-off writes for its own session, one
# entry per pin or port with density (toggles per second) and duty. Its
# entries are read as lists, and its closing loop is not run.
set activity [dict create]
set file [open $activity_file]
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
    fail activity "line $number of $activity_file is no activity entry: [string range $line 0 100]"
  }
  lassign [lindex $line 2] density duty
  if {![string is double -strict $density] || $density < 0
      || ![string is double -strict $duty] || $duty < 0 || $duty > 1} {
    close $file
    fail activity "line $number of $activity_file has no density and duty: [string range $line 0 100]"
  }
  dict set activity $name [list $density $duty]
}
close $file
if {[dict size $activity] == 0} {
  fail activity "$activity_file holds no activity entries"
}

# Sign-off divides each net's toggles, both edges, by the length of the run
# and writes six significant digits, so a count taken back from a density
# is good to 5 parts per million.
set file [open $signoff_report]
set text [read $file]
close $file
if {![regexp {"workload_ns":\s*([-+0-9.eE]+)} $text -> run_ns] || ![string is double -strict $run_ns] || $run_ns <= 0} {
  fail inputs "$signoff_report gives no workload_ns for the run of $activity_file"
}
set rounding 5e-6
proc rising_edges {density} {
  return [expr {$density * $::run_ns * 1e-9 / 2.0}]
}

# enabled and wider cycles of each memory in the simulator's workload run
set use_cycles ""
set use_passed 0
set gate_use [dict create]
set file [open $memory_use]
while {[gets $file line] >= 0} {
  regexp {^MEMORY_USE cycles (\d+) } $line -> use_cycles
  if {[regexp {^MEMORY_GATE (\S+) enabled (\d+) wider (\d+)$} $line -> name enabled wider]} {
    dict set gate_use $name [list $enabled $wider]
  }
  if {$line eq "BENCH PASS"} {
    set use_passed 1
  }
}
close $file
if {!$use_passed || $use_cycles eq "" || [dict size $gate_use] == 0} {
  fail inputs "$memory_use is not the summary of a passing memory-use run with its gate counts"
}

# Fill, decap and tap cells have no Liberty and become black boxes, which
# are checked against the flow's list after linking.
if {[catch {
  sta::set_thread_count $threads
  sta::suppress_msg 1212 198
  foreach lib $libraries {
    if {[regsub {\.lib(\.gz)?$} [file tail $lib] ""] in $macro_masters} {
      set copy [memory_copy $lib]
      set status [catch {read_liberty $copy} message]
      file delete $copy
      if {$status} {
        error $message
      }
    } else {
      read_liberty $lib
    }
  }
  read_verilog $netlist
  link_design $design_top
  read_sdc $sdc
  read_spef $spef
} message]} {
  fail timer [lindex [split $message \n] 0]
}
set scene [sta::cmd_scene]

# workload activity on every pin and input port that the file names
proc activity_key {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

# The timer's own setters are used because set_power_activity refuses the
# clock ports and a density of zero.
set annotated {}
foreach pin [get_pins -hierarchical *] {
  set key [activity_key $pin]
  if {[$pin net] ne "NULL" && [dict exists $activity $key]} {
    sta::set_power_pin_activity $pin {*}[dict get $activity $key]
    lappend annotated $pin $key
  }
}
foreach port [get_ports *] {
  set key [activity_key $port]
  if {[get_property $port direction] eq "input" && [dict exists $activity $key]} {
    sta::set_power_input_port_activity $port {*}[dict get $activity $key]
    lappend annotated [sta::get_port_pin $port] $key
  }
}

# groups
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set physical_patterns [concat $filler_masters $tap_master]
set groups {memory_clock_gates memory_clock_buffers clock_buffers clock_gates clock_register_pins
  registers combinational hold_buffers tie_physical}
set clock_groups {memory_clock_gates memory_clock_buffers clock_buffers clock_gates clock_register_pins}
foreach group $groups {
  dict set members $group {}
}

# each memory's clock path, from its clock pin up through buffers to its gate
proc driver_of {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [get_pins -of_objects $net] {
    if {[$other is_driver]} {
      return $other
    }
  }
  return NULL
}

set memory_clocks [dict create]
set memory_clock_cells [dict create]
set clock_roots {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ni $macro_masters} {
    continue
  }
  set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == $macro_clock_pin"]
  if {[llength $clock_pin] != 1} {
    fail timer "[get_full_name $inst] has no pin $macro_clock_pin"
  }
  set buffers {}
  set gate NULL
  set pin $clock_pin
  while {[set driver [driver_of $pin]] ne "NULL"} {
    set driver_inst [$driver instance]
    set cell [$driver_inst liberty_cell]
    if {[string match $macro_gate_masters [get_property $driver_inst ref_name]]} {
      set gate $driver_inst
      break
    }
    if {$cell eq "NULL" || ![$cell is_buffer]} {
      break
    }
    lappend buffers $driver_inst
    set pin [get_pins -of_objects $driver_inst -filter "direction == input"]
  }

  # without a gate the buffers walked belong to the tree
  if {$gate ne "NULL"} {
    dict set memory_clock_cells [get_full_name $gate] memory_clock_gates
    foreach buffer $buffers {
      dict set memory_clock_cells [get_full_name $buffer] memory_clock_buffers
    }
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == $macro_gate_clock_pin"]
  } else {
    set buffers {}
  }
  dict set memory_clocks [get_full_name $inst] [list $clock_pin $gate $buffers]

  # on up the tree to the clock's port
  set root ""
  while {$root eq ""} {
    set ports [get_ports -quiet -of_objects [$pin net]]
    if {[llength $ports] == 1} {
      set root [get_full_name $ports]
      break
    }
    set driver [driver_of $pin]
    if {$driver eq "NULL"} {
      break
    }
    set cell [[$driver instance] liberty_cell]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      break
    }
    set pin [get_pins -of_objects [$driver instance] -filter "direction == input"]
  }
  if {$root eq ""} {
    fail timer "the clock of [get_full_name $inst] comes from no port through buffers and its gate"
  }
  lappend clock_roots $root
}
set clock_port [lsort -unique $clock_roots]

set memories {}
set register_data_pins {}
set clock_logic {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    set physical 0
    foreach pattern $physical_patterns {
      if {[string match $pattern $master]} {
        set physical 1
      }
    }
    if {!$physical} {
      fail timer "no Liberty for $master ($name)"
    }
    dict lappend members tie_physical $inst
    continue
  }

  if {$master in $macro_masters} {
    dict set memories $name [list $master $inst]
    continue
  }
  if {[dict exists $memory_clock_cells $name]} {
    dict lappend members [dict get $memory_clock_cells $name] $inst
    continue
  }
  if {[string match ICG* $master]} {
    set group clock_gates
  } elseif {[dict exists $registers $name]} {
    set group registers
    foreach pin [get_pins -of_objects $inst] {
      if {[$pin net] ne "NULL" && ![sta::is_clock $pin]} {
        lappend register_data_pins $pin
      }
    }
  } elseif {[$cell is_buffer] || [$cell is_inverter]} {
    set group combinational
    foreach pin [get_pins -of_objects $inst] {
      if {[sta::is_clock $pin]} {
        set group clock_buffers
      }
    }
    # the hold repair names its buffers holdN, and the routing stage's
    # delay cells on short branches hold_branchN
    if {$group eq "combinational" && [$cell is_buffer] && [regexp {^hold(_branch)?\d+$} $name]} {
      set group hold_buffers
    }
  } elseif {[string match TIE* $master]} {
    set group tie_physical
  } else {
    set group combinational
    foreach pin [get_pins -of_objects $inst] {
      if {[sta::is_clock $pin]} {
        lappend clock_logic $name
        break
      }
    }
  }
  dict lappend members $group $inst
}
if {[llength $clock_logic]} {
  puts "note [llength $clock_logic] cells of logic on the clock network count as combinational: [lrange $clock_logic 0 4]"
}

# Share of driven nets whose driver carries the file's density in the timer.
# A pin that the activity search misses keeps no activity at all.
set nets {}
set pins_applied 0
set missed {}
foreach {pin key} $annotated {
  set density [lindex [dict get $activity $key] 0]
  set found [lindex [get_property $pin activity] 0]
  set applied [expr {abs($found - $density) <= 1e-3 * $density + 1.0}]
  incr pins_applied $applied
  if {!$applied && [llength $missed] < 5} {
    lappend missed "$key $found against $density"
  }
  if {[$pin is_driver]} {
    dict set nets [$pin net] $applied
  }
}
foreach pin [get_pins -hierarchical *] {
  set net [$pin net]
  if {$net ne "NULL" && [$pin is_driver] && ![dict exists $nets $net]} {
    dict set nets $net 0
  }
}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  set net [$pin net]
  if {$net ne "NULL" && [$pin is_driver] && ![dict exists $nets $net]} {
    dict set nets $net 0
  }
}
set net_count [dict size $nets]
if {$net_count == 0} {
  fail timer "the netlist has no driven nets"
}
set nets_annotated [llength [lsearch -all -exact [dict values $nets] 1]]
set net_share [expr {100.0 * $nets_annotated / $net_count}]
set pin_count [expr {[llength $annotated] / 2}]
puts [format "annotated nets: %d of %d (%.2f%%), pins: %d of %d" \
  $nets_annotated $net_count $net_share $pins_applied $pin_count]
foreach line $missed {
  puts "note density not applied: $line"
}
if {$net_share < 95.0} {
  fail activity [format "%s annotates %.2f%% of %d nets, below 95%%" $activity_file $net_share $net_count]
}

if {[llength $clock_port] != 1 || ![dict exists $activity $clock_port]} {
  fail timer "the memories' clocks come from the ports $clock_port, not one port with activity"
}

# the power run and the memory-use run must be the same workload
set clock_port_density [lindex [dict get $activity $clock_port] 0]
set run_cycles [rising_edges $clock_port_density]
if {abs($run_cycles - $use_cycles) > $rounding * $use_cycles + 0.5} {
  fail workload [format "the power run has %.1f cycles of %s (%.6g toggles/s over %s ns), memory-use %d" \
    $run_cycles $clock_port $clock_port_density $run_ns $use_cycles]
}

# total of the timer, then each group
if {[catch {sta::design_power $scene} design]} {
  fail timer [lindex [split $design \n] 0]
}
lassign $design design_internal design_switching design_leakage design_total

foreach vt [concat $vt_list none] {
  dict set leakage_vt $vt 0.0
}
foreach group $groups {
  set group_power {0.0 0.0 0.0}
  set group_area 0.0
  foreach inst [dict get $members $group] {
    if {[$inst liberty_cell] eq "NULL"} {
      continue
    }
    set values [lrange [sta::instance_power $inst $scene] 0 2]
    set group_power [lmap a $group_power b $values {expr {$a + $b}}]
    set group_area [expr {$group_area + [get_property [$inst liberty_cell] area]}]
    set master [get_property $inst ref_name]
    set vt none
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
    if {$vt ni $vt_list} {
      set vt none
    }
    dict set leakage_vt $vt [expr {[dict get $leakage_vt $vt] + [lindex $values 2]}]
  }
  dict set power $group $group_power
  dict set area $group $group_area
  dict set count $group [llength [dict get $members $group]]
}
foreach {name entry} $memories {
  lassign $entry master inst
  dict set memories $name [list $master {*}[lrange [sta::instance_power $inst $scene] 0 2] \
    [get_property [$inst liberty_cell] area] $inst]
}

# The clock pins' share of register and memory power is their internal power
# again with every other pin held still at its duty, so that the when
# conditions of the clock pin's tables keep their weights. Switching power
# stays with the driver of each net.
proc hold_still {pin} {
  set duty 0.5
  set key [activity_key $pin]
  if {[dict exists $::activity $key]} {
    set duty [lindex [dict get $::activity $key] 1]
  }
  sta::set_power_pin_activity $pin 0.0 $duty
}
foreach pin $register_data_pins {
  hold_still $pin
}
foreach {name entry} $memories {
  foreach pin [get_pins -of_objects [lindex $entry 5]] {
    if {[$pin net] ne "NULL" && [get_property $pin lib_pin_name] ne $macro_clock_pin} {
      hold_still $pin
    }
  }
}
set clock_pin_internal 0.0
foreach inst [dict get $members registers] {
  set clock_pin_internal [expr {$clock_pin_internal + [lindex [sta::instance_power $inst $scene] 0]}]
}
dict set count clock_register_pins [dict get $count registers]
dict set power clock_register_pins [list $clock_pin_internal 0.0 0.0]
lassign [dict get $power registers] internal switching leakage
dict set power registers [list [expr {$internal - $clock_pin_internal}] $switching $leakage]

set memory_clock_internal [dict create]
foreach {name entry} $memories {
  dict set memory_clock_internal $name [lindex [sta::instance_power [lindex $entry 5] $scene] 0]
}

# sums in mW
proc mw {watts} {
  return [expr {$watts * 1e3}]
}
proc total {values} {
  return [expr {[lindex $values 0] + [lindex $values 1] + [lindex $values 2]}]
}
proc sum {lists} {
  set result {0.0 0.0 0.0}
  foreach values $lists {
    set result [lmap a $result b $values {expr {$a + $b}}]
  }
  return $result
}

set clock_tree [sum [lmap group $clock_groups {dict get $power $group}]]
set clock_tree_cells [tcl::mathop::+ {*}[lmap group {memory_clock_gates memory_clock_buffers clock_buffers clock_gates} {
  dict get $count $group
}]]
set clock_tree_area [tcl::mathop::+ {*}[lmap group $clock_groups {dict get $area $group}]]
set standard_cells [sum [lmap group $groups {dict get $power $group}]]
set standard_cell_area [tcl::mathop::+ {*}[dict values $area]]
set memory_values [sum [lmap {name entry} $memories {lrange $entry 1 3}]]
set memory_area [tcl::mathop::+ {*}[lmap {name entry} $memories {lindex $entry 4}]]
set memory_clock_total [tcl::mathop::+ {*}[dict values $memory_clock_internal]]
set all [sum [list $standard_cells $memory_values]]
set fixed 0.0
foreach {name entry} $memories {
  set fixed [expr {$fixed + [dict get $fixed_mw [lindex $entry 0]] * 1e-3}]
}

# the groups must add up to the timer's total
set failed {}
foreach part {internal switching leakage} index {0 1 2} {
  set reference [set design_$part]
  set value [lindex $all $index]
  if {abs($value - $reference) > 1e-3 * abs($reference)} {
    lappend failed [format "%s %.4f mW against %.4f mW" $part [mw $value] [mw $reference]]
  }
}
set vt_sum [expr {[lindex $memory_values 2] + [tcl::mathop::+ {*}[dict values $leakage_vt]]}]
if {abs($vt_sum - $design_leakage) > 1e-3 * $design_leakage} {
  lappend failed [format "leakage by threshold %.4f mW against %.4f mW" [mw $vt_sum] [mw $design_leakage]]
}
if {abs([total $all] - $design_total) > 1e-3 * $design_total} {
  lappend failed [format "total %.4f mW against %.4f mW" [mw [total $all]] [mw $design_total]]
}

# Clock-pin edges of each memory in the power run against the simulator's
# enabled and wider cycles. Only the density's rounding is allowed: an edge
# count is exact to 5 parts per million, and a pin left high at the end of the
# run has one toggle more than twice its rising edges, which only lowers the
# count taken back. A pin within that rounding of every cycle runs at the full
# clock rate.
set edge_rows {}
set edge_failures {}
foreach {name entry} $memories {
  lassign [dict get $memory_clocks $name] clock_pin gate buffers
  set key [activity_key $clock_pin]
  if {![dict exists $activity $key]} {
    fail activity "$activity_file gives no activity for the clock pin $key"
  }
  set edges [rising_edges [lindex [dict get $activity $key] 0]]
  set tolerance [expr {$rounding * $edges}]
  set use_name ""
  foreach candidate [dict keys $gate_use] {
    if {[string match $candidate.* $name]} {
      set use_name $candidate
    }
  }
  if {$use_name eq ""} {
    fail inputs "$memory_use has no MEMORY_GATE line for $name"
  }
  lassign [dict get $gate_use $use_name] enabled wider
  set verdict pass
  if {$edges + $tolerance + 0.5 >= $run_cycles} {
    set verdict "FAIL, full clock rate"
  } elseif {$edges - $tolerance > $enabled + $wider} {
    set verdict "FAIL, more than enabled and wider"
  }
  if {$verdict ne "pass"} {
    lappend edge_failures [format "%s %.1f edges against %d enabled and %d wider of %.0f cycles (%s)" \
      $use_name $edges $enabled $wider $run_cycles [string range $verdict 6 end]]
  }
  set gate_name none
  if {$gate ne "NULL"} {
    set gate_name [get_full_name $gate]
  }
  lappend edge_rows [list $use_name $edges $enabled $wider [expr {100.0 * $edges / $run_cycles}] \
    [dict get $memory_clock_internal $name] $gate_name [llength $buffers] $verdict]
}
set gate_count [llength [lsearch -all -not -index 6 -exact $edge_rows none]]

# Goals of the workload at TT in mW; the memories' own power leaves out the
# limits' fixed power. The base's power goals hold for its 15 engines at
# 800 MHz, so the derivative has only the leakage goal, scaled by its cell
# count, and the speed grade only its own leakage goal.
set cell_leakage [mw [tcl::mathop::+ {*}[dict values $leakage_vt]]]
if {[setting PRODUCT lae] eq "lae24"} {
  set goals [list standard_cell_leakage $cell_leakage 0.093]
} elseif {[setting PRODUCT lae] eq "lae1g"} {
  set goals [list standard_cell_leakage $cell_leakage 0.150]
} else {
  set goals [list \
    memories [mw [total $memory_values]] 6.9 \
    standard_cells [mw [total $standard_cells]] 9.30 \
    total_with_fixed [mw [expr {[total $all] + $fixed}]] 42.5 \
    standard_cell_leakage $cell_leakage 0.0848]
}
set goal_failures {}
foreach {goal value limit} $goals {
  if {$value > $limit} {
    lappend goal_failures [format "%s %.4f mW above %s mW" $goal $value $limit]
  }
}

# table
set rows {}
proc row {label cells cell_area values} {
  set share [expr {100.0 * [total $values] / [total $::all]}]
  set area_text ""
  if {$cell_area ne ""} {
    set area_text [format %.2f $cell_area]
  }
  lappend ::rows [format "%-40s %7s %10s %10.4f %10.4f %10.4f %10.4f %7.2f" $label $cells $area_text \
    [mw [lindex $values 0]] [mw [lindex $values 1]] [mw [lindex $values 2]] [mw [total $values]] $share]
}
foreach {name entry} $memories {
  row $name 1 [lindex $entry 4] [lrange $entry 1 3]
}
row memories [expr {[llength $memories] / 2}] $memory_area $memory_values
foreach group $clock_groups {
  set group_area [dict get $area $group]
  if {$group eq "clock_register_pins"} {
    set group_area ""
  }
  row "  [string map {_ { }} $group]" [dict get $count $group] $group_area [dict get $power $group]
}
row "clock tree" $clock_tree_cells $clock_tree_area $clock_tree
foreach group {registers combinational hold_buffers tie_physical} {
  row [string map {_ { } tie_physical tie/physical} $group] [dict get $count $group] [dict get $area $group] \
    [dict get $power $group]
}
row "standard cells" "" $standard_cell_area $standard_cells
row all "" "" $all

file mkdir [file dirname $report]
set out [open $report w]
puts $out "Workload power at TT, mode func, database $database"
puts $out ""
foreach {item path} [list netlist $netlist parasitics $spef constraints $sdc activity $activity_file \
    "run length" $signoff_report "memory use" $memory_use] {
  puts $out [format "%-12s %s" $item $path]
}
puts $out [format "annotated %d of %d nets (%.2f%%), %d of %d pins" \
  $nets_annotated $net_count $net_share $pins_applied $pin_count]
puts $out ""
puts $out [format "%-40s %7s %10s %10s %10s %10s %10s %7s" group cells "area um2" "internal" "switching" "leakage" \
  "total mW" "share %"]
puts $out [join $rows \n]
puts $out ""
puts $out "Shares are of all, without the fixed memory power. The register clock pins are the"
puts $out "registers' internal power with every other pin held still. Memory clock gates and"
puts $out "buffers are the cells between the tree and each memory's clock pin. The standard"
puts $out "cells' area leaves out fill, decap and taps."
puts $out ""
puts $out [format "%-40s %10s %10s %10s" goal mW "at most" verdict]
foreach {goal value limit} $goals {
  puts $out [format "%-40s %10.4f %10s %10s" [string map {_ { }} $goal] $value $limit \
    [expr {$value > $limit ? "missed" : "met"}]]
}
puts $out ""
puts $out [format "Memory clock pins in the power run: %s ns, %.1f cycles of %s, memory-use %d cycles" \
  $run_ns $run_cycles $clock_port $use_cycles]
puts $out ""
puts $out [format "%-24s %10s %10s %10s %7s %10s %-40s %7s %s" memory edges enabled wider "rate %" "clock mW" gate buffers verdict]
foreach row $edge_rows {
  lassign $row use_name edges enabled wider rate clock_internal gate_name buffer_count verdict
  puts $out [format "%-24s %10.1f %10d %10d %7.2f %10.4f %-40s %7d %s" $use_name $edges $enabled $wider $rate \
    [mw $clock_internal] $gate_name $buffer_count $verdict]
}
puts $out [format "%-24s %10s %10s %10s %7s %10.4f" "all" "" "" "" "" [mw $memory_clock_total]]
puts $out ""
puts $out "Edges are rising edges of the clock pin, the density times the run length over two."
puts $out "A memory fails at the full clock rate or above its enabled and wider cycles, each"
puts $out "within the density's rounding of 5 parts per million. Clock mW is the memory's"
puts $out "internal power with every other pin held still."
puts $out ""
puts $out [format "%-40s %10s" "leakage by threshold" "mW"]
foreach vt $vt_list {
  puts $out [format "%-40s %10.4f" "  ${vt}VT standard cells" [mw [dict get $leakage_vt $vt]]]
}
if {[dict get $leakage_vt none] != 0} {
  puts $out [format "%-40s %10.4f" "  standard cells of no threshold" [mw [dict get $leakage_vt none]]]
}
puts $out [format "%-40s %10.4f" "  memories" [mw [lindex $memory_values 2]]]
puts $out ""
puts $out [format "%-40s %7s %10s %10s" "fixed memory power of the limits" count "each mW" "mW"]
foreach master $macro_masters {
  set instances [llength [lsearch -all -index 0 [dict values $memories] $master]]
  puts $out [format "%-40s %7d %10.2f %10.2f" "  $master" $instances [dict get $fixed_mw $master] \
    [expr {$instances * [dict get $fixed_mw $master]}]]
}
puts $out [format "%-40s %7s %10s %10.4f" "all with fixed memory power" "" "" [mw [expr {[total $all] + $fixed}]]]
puts $out [format "%-40s %7s %10s %10.4f" "timer's total" "" "" [mw $design_total]]

close $out

# figures
foreach {name entry} $memories {
  puts [format "power_memory_%s_mw %.4f" [string map {. _} $name] [mw [total [lrange $entry 1 3]]]]
}
puts [format "power_memories_mw %.4f" [mw [total $memory_values]]]
puts [format "power_memory_clock_pins_mw %.4f" [mw $memory_clock_total]]
puts [format "power_memory_fixed_mw %.4f" [mw $fixed]]
foreach group $clock_groups {
  puts [format "power_%s_mw %.4f" $group [mw [total [dict get $power $group]]]]
}
puts [format "power_clock_tree_mw %.4f" [mw [total $clock_tree]]]
foreach group {registers combinational hold_buffers tie_physical} {
  puts [format "power_%s_mw %.4f" $group [mw [total [dict get $power $group]]]]
}
puts "hold_buffer_count [dict get $count hold_buffers]"
foreach group {memory_clock_gates memory_clock_buffers} {
  puts [format "gating_%s %d cells %.4f um2" $group [dict get $count $group] [dict get $area $group]]
}
puts [format "gating_clock_tree %d cells %.4f um2" $clock_tree_cells $clock_tree_area]
foreach vt $vt_list {
  puts [format "power_leakage_[string tolower $vt]vt_mw %.4f" [mw [dict get $leakage_vt $vt]]]
}
puts [format "power_leakage_memories_mw %.4f" [mw [lindex $memory_values 2]]]
puts [format "power_standard_cells_mw %.4f" [mw [total $standard_cells]]]
puts [format "power_total_mw %.4f" [mw [total $all]]]
puts [format "power_total_with_fixed_mw %.4f" [mw [expr {[total $all] + $fixed}]]]
foreach {group values} [list clock_tree $clock_tree standard_cells $standard_cells memories $memory_values] {
  puts [format "share_%s_pct %.2f" $group [expr {100.0 * [total $values] / [total $all]}]]
}
foreach {goal value limit} $goals {
  puts [format "goal_%s_mw %.4f at most %s: %s" $goal $value $limit [expr {$value > $limit ? "missed" : "met"}]]
}
puts [format "cycles %.1f in the power run, %d in memory-use" $run_cycles $use_cycles]
foreach row $edge_rows {
  lassign $row use_name edges enabled wider rate clock_internal gate_name buffer_count verdict
  puts [format "edges %s %.1f enabled %d wider %d rate %.2f%% %s" $use_name $edges $enabled $wider $rate $verdict]
}
puts "table $report"

set status 0
if {[llength $failed]} {
  puts "FAIL $label sum: the groups do not add up within 0.1%: [join $failed {, }]"
  set status 1
}
if {[llength $edge_failures]} {
  puts "FAIL $label edges: [join $edge_failures {; }]"
  set status 1
}
if {[llength $goal_failures]} {
  puts "FAIL $label goals: [join $goal_failures {; }]"
  set status 1
}
if {$status} {
  exit 1
}
puts [format "pass %s: groups add up to the timer's total of %.4f mW, %d memories within their enabled cycles\
  behind %d gates, goals met" $label [mw $design_total] [llength $edge_rows] $gate_count]
