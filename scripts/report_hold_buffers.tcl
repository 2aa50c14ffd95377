# Hold buffers of a routed layout by the endpoint that they protect, and the
# hold slack of each endpoint with the buffers and without them. Both slacks
# come from placement parasitics at all three corners, with scan_en and
# test_mode left free as in the layout steps, so that they are the checks the
# repair saw; the routed figures are sign-off's.
source flow/settings.tcl
set_thread_count $thread_count

foreach name {IN_DEF OUT_REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
if {![file exists $::env(IN_DEF)]} {
  error "no layout $::env(IN_DEF)"
}
set hold_pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : {^hold(_branch)?[0-9]*$}}]

# the specification's goal on hold cells, which scales with the cell count
set product [expr {[info exists ::env(PRODUCT)] ? $::env(PRODUCT) : "lae"}]
set hold_cells_max [dict get {lae 2184 lae24 2400 lae1g 2184} $product]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners {*}$corner_names
foreach corner $corner_names {
  set tag [dict get $corner_tags $corner]
  foreach lib $slow_libs {
    read_liberty -corner $corner [string map [list _SS_ _${tag}_] $lib]
  }
}
read_def $::env(IN_DEF)

if {![info exists ::env(SDC_FILE)]} {
  set ::env(SDC_FILE) constraints/func.sdc
}
set ::clock_tree_built 1
source flow/constraints.tcl
unset_case_analysis [get_ports $place_free_ports]

set block [ord::get_db_block]

# hold buffers and the chains that they form
proc is_hold {inst} {
  global hold_pattern
  return [regexp $hold_pattern [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          return [$other getInst]
        }
      }
      return NULL
    }
  }
  return NULL
}

set hold_insts {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend hold_insts $inst
  }
}
if {[llength $hold_insts] == 0} {
  error "no instance matches $hold_pattern"
}

# each chain from its first buffer: members and the pins that it reaches
set chains {}
foreach inst $hold_insts {
  set driver [input_driver $inst]
  if {$driver ne "NULL" && [is_hold $driver]} {
    continue
  }
  set members {}
  set ends {}
  set todo [list $inst]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    lappend members [$current getName]
    set net [output_net $current]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend todo $load
      } else {
        lappend ends "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
  }
  lappend chains [list $members $ends]
}
set chained 0
foreach chain $chains {
  incr chained [llength [lindex $chain 0]]
}
if {$chained != [llength $hold_insts]} {
  error "[llength $hold_insts] hold buffers, but the chains hold $chained"
}

# worst hold path into each pin of a list over all corners: slack,
# startpoint, the skew of that path (capture clock after launch clock, with
# reconvergence and uncertainty) and its endpoint. A pin that is no
# endpoint, where a chain feeds logic, takes the worst endpoint that it
# reaches. One search serves every pin.
proc path_figures {path} {
  set skew [expr {-[$path clk_skew] * 1e12}]
  return [list [get_property $path slack] [get_property $path startpoint] $skew [get_property $path endpoint]]
}

proc pin_object {name} {
  if {[llength [get_ports -quiet $name]] == 1} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

proc worst_holds {names} {
  set reached {}
  set targets {}
  foreach name [lsort -unique $names] {
    set pin [pin_object $name]
    set ends [get_fanout -from $pin -endpoints_only -trace_arcs enabled]
    if {[llength $ends] == 0} {
      set ends [list $pin]
    }
    foreach end $ends {
      dict set reached $name [get_full_name $end] 1
      dict set targets [get_full_name $end] $end
    }
  }
  set found {}
  set paths [find_timing_paths -to [dict values $targets] -path_delay min \
    -group_path_count [expr {2 * [dict size $targets]}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    if {![dict exists $found $end]} {
      dict set found $end [path_figures $path]
    }
  }
  set results {}
  dict for {name ends} $reached {
    set worst {}
    foreach end [dict keys $ends] {
      if {[dict exists $found $end] && ([llength $worst] == 0 || [lindex [dict get $found $end] 0] < [lindex $worst 0])} {
        set worst [dict get $found $end]
      }
    }
    dict set results $name $worst
  }
  return $results
}

proc chain_ends {} {
  set ends {}
  foreach chain $::chains {
    lappend ends {*}[lindex $chain 1]
  }
  return $ends
}

estimate_parasitics -placement
set before [worst_holds [chain_ends]]

# without the buffers: each chain's loads go back onto the net that fed it
foreach chain $chains {
  lassign $chain members ends
  set first [$block findInst [lindex $members 0]]
  set feed ""
  foreach iterm [$first getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }
  foreach end $ends {
    set inst_name [file dirname $end]
    if {$inst_name eq "."} {
      set bterm [$block findBTerm $end]
      $bterm disconnect
      $bterm connect $feed
    } else {
      set iterm [[$block findInst $inst_name] findITerm [file tail $end]]
      $iterm disconnect
      $iterm connect $feed
    }
  }
}
set orphans {}
foreach inst $hold_insts {
  set net [output_net $inst]
  lappend orphans $net
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
}
foreach net $orphans {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set left 0
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    incr left
  }
}
if {$left > 0} {
  error "$left hold buffers were not taken out"
}
estimate_parasitics -placement

# the clock leaf of a register pin: the net at its clock pin, and the clock
# gate that drives it, if one does
proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK clk}} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return {}
      }
      set gate ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
          set gate [[$other getInst] getName]
        }
      }
      return [list [$net getName] $gate]
    }
  }
  return {}
}

proc db_inst {pin} {
  if {[$pin is_top_level_port]} {
    return NULL
  }
  return [[sta::sta_to_db_pin $pin] getInst]
}

proc classify {end start} {
  set inst [db_inst $end]
  if {$inst eq "NULL"} {
    return output_port
  }
  if {[[$inst getMaster] isBlock]} {
    return memory_input
  }
  if {[$start is_top_level_port]} {
    set port [get_full_name $start]
    if {[string match scan_in* $port]} {
      return port_scan_in
    }
    if {$port in {rst_n presetn}} {
      return port_reset
    }
    return port_other
  }
  set start_inst [db_inst $start]
  if {[[$start_inst getMaster] isBlock]} {
    return memory_output
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return clock_gate_enable
  }
  lassign [clock_net $start_inst] launch_net launch_gate
  lassign [clock_net $inst] capture_net capture_gate
  set kind [expr {[string match */SI [get_full_name $end]] ? "scan" : "register"}]
  if {$launch_gate ne $capture_gate} {
    return ${kind}_across_gate
  }
  if {$launch_net eq $capture_net} {
    return ${kind}_same_leaf
  }
  return ${kind}_across_leaves
}

set report [open $::env(OUT_REPORT) w]
puts $report "# hold buffers by the endpoint that they protect; slacks in ps at the worst corner,"
puts $report "# placement parasitics, with the buffers (with) and without them (without)"
puts $report "hold_buffers [llength $hold_insts]"
puts $report "hold_chains [llength $chains]"

set after [worst_holds [chain_ends]]
set classes {}
set rows {}
foreach chain $chains {
  lassign $chain members ends
  set worst ""
  foreach end $ends {
    set result [dict get $after $end]
    if {[llength $result] == 0} {
      set result [list 1e9 "" 0 ""]
    }
    lassign $result slack start skew timed_end
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set with [lindex [dict get $before $end] 0]
      if {$with eq ""} {
        set with 1e9
      }
      set worst [list $timed_end $slack $start $skew $with]
    }
  }
  lassign $worst end slack start skew with
  if {$slack >= 1e8} {
    set class unconstrained
    set end_name [lindex $ends 0]
    set start_name ""
  } else {
    set class [classify $end $start]
    set end_name [get_full_name $end]
    set start_name [get_full_name $start]
  }
  dict lappend classes $class [list [llength $members] $slack $with $skew]
  lappend rows [list $slack $class $end_name $start_name [llength $members] $with $skew [lindex $members 0]]
}

puts $report ""
puts $report [format "%-26s %7s %7s %10s %10s %10s %10s" class buffers chains without_min without_mean with_min skew_mean]
foreach class [lsort [dict keys $classes]] {
  set buffers 0
  set slacks {}
  set withs {}
  set skews {}
  foreach item [dict get $classes $class] {
    lassign $item count slack with skew
    incr buffers $count
    lappend slacks $slack
    lappend withs $with
    lappend skews $skew
  }
  set count [llength $slacks]
  set mean [expr {[tcl::mathop::+ {*}$slacks] / $count}]
  set skew_mean [expr {[tcl::mathop::+ {*}$skews] / $count}]
  puts $report [format "%-26s %7d %7d %10.1f %10.1f %10.1f %10.1f" $class $buffers $count \
    [tcl::mathfunc::min {*}$slacks] $mean [tcl::mathfunc::min {*}$withs] $skew_mean]
  puts "hold_buffers_$class $buffers"
}

# memory inputs by memory, and input ports by port name without its index
foreach {title class pattern} {
  "memory inputs by memory" memory_input {^(.*)/[^/]+$}
  "input ports by port" port_other {^([^\[]+)}
} {
  set groups {}
  foreach row $rows {
    lassign $row slack row_class end start count
    if {$row_class ne $class} {
      continue
    }
    set name [expr {$class eq "memory_input" ? $end : $start}]
    if {![regexp $pattern $name -> group]} {
      set group $name
    }
    dict set groups $group [expr {[dict exists $groups $group] ? [dict get $groups $group] + $count : $count}]
  }
  puts $report ""
  puts $report "# $title: hold buffers"
  foreach group [lsort [dict keys $groups]] {
    puts $report [format "%-40s %7d" $group [dict get $groups $group]]
  }
}

puts $report ""
puts $report "# the twenty worst endpoints without their buffers"
puts $report [format "%8s %8s %7s %3s %-22s %s <- %s" without with skew buf class endpoint startpoint]
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
  lassign $row slack class end start count with skew first
  puts $report [format "%8.1f %8.1f %7.1f %3d %-22s %s <- %s" $slack $with $skew $count $class $end $start]
}
close $report

# every chain, when asked for
if {[info exists ::env(OUT_CHAINS)]} {
  set file [open $::env(OUT_CHAINS) w]
  foreach row [lsort -real -index 0 $rows] {
    puts $file [join $row "\t"]
  }
  close $file
}
puts "hold_buffers [llength $hold_insts]"
if {[llength $hold_insts] > $hold_cells_max} {
  puts "FAIL hold_cells: [llength $hold_insts] hold buffers, goal at most $hold_cells_max"
  exit 1
}
puts "pass hold_cells: [llength $hold_insts] hold buffers, goal at most $hold_cells_max"
