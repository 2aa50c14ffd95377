set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set prefix $report_dir/$report_stage

# paths
report_checks -corner slow -path_delay max -group_path_count $report_path_count -unique_paths_to_endpoint \
  -sort_by_slack -fields {slew capacitance fanout} -digits 1 > ${prefix}_setup_paths.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > ${prefix}_setup_ends.txt
report_checks -corner fast -path_delay min -group_path_count $report_path_count -sort_by_slack \
  -format full_clock_expanded -digits 1 > ${prefix}_hold_paths.txt
report_checks -path_delay min -group_path_count 200 -sort_by_slack -format end > ${prefix}_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.txt
foreach corner $corner_names {
  report_clock_skew -corner $corner -digits 1 >> ${prefix}_clock_skew.txt
  report_clock_latency -corner $corner -digits 1 >> ${prefix}_clock_latency.txt
}

# clock arrival at a pin, midway between early and late, from the rising edge
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc slew_at {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  foreach scene [sta::scenes] {
    if {[$scene name] eq $corner} {
      break
    }
  }
  set worst 0.0
  foreach edge {rise fall} {
    set slew [sta::Vertex_slew_scenes_string $vertex $edge [list $scene] max 0 3]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# registers that ports reach or that reach ports
set port_registers {}
foreach port [all_inputs -no_clocks] {
  foreach pin [get_fanout -from $port -endpoints_only -trace_arcs enabled] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -trace_arcs enabled] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }
}

tee -variable setup_tns -quiet {report_tns -digits 1}
tee -variable hold_tns -quiet {report_tns -min -digits 1}
set summary [open ${prefix}_timing.txt w]
puts $summary "# $report_stage: corners slow (SS), fast (FF) and typical (TT), derates of the constraints, propagated clocks; times in ps"
foreach corner $corner_names {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1]
    puts $summary "${kind}_worst_slack_$corner [format %.1f [get_property [lindex $paths 0] slack]]"
  }
}
puts $summary "setup_tns [lindex $setup_tns end]"
puts $summary "hold_tns [lindex $hold_tns end]"

# tree figures by clock and corner: latency at register clock pins, their
# spread, the worst clock-pin slew, port registers and memories against the mean
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [get_full_name [get_property $cell liberty_cell]]
    if {[get_property $cell is_macro] || [string match ICG* $master]} {
      continue
    }
    lappend sinks $pin
  }
  foreach corner $corner_names {
    set total 0.0
    set count 0
    set earliest ""
    set latest ""
    unset -nocomplain register_earliest register_latest
    set worst_slew 0.0
    set worst_slew_pin ""
    array unset arrival
    foreach pin $sinks {
      set time [clock_arrival $pin $name $corner]
      if {$time eq ""} {
        continue
      }
      set arrival([get_full_name $pin]) $time
      set total [expr {$total + $time}]
      incr count
      if {$earliest eq "" || $time < $earliest} {
        set earliest $time
        set earliest_pin [get_full_name $pin]
      }
      if {$latest eq "" || $time > $latest} {
        set latest $time
        set latest_pin [get_full_name $pin]
      }
      if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        if {![info exists register_earliest] || $time < $register_earliest} {
          set register_earliest $time
        }
        if {![info exists register_latest] || $time > $register_latest} {
          set register_latest $time
        }
      }
      set slew [slew_at $pin $corner]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
      }
    }
    if {$count == 0} {
      continue
    }
    set mean [expr {$total / $count}]
    puts $summary "clock_${name}_${corner}_sinks $count"
    puts $summary "clock_${name}_${corner}_latency_mean [format %.1f $mean]"
    puts $summary "clock_${name}_${corner}_latency_min [format %.1f $earliest] $earliest_pin"
    puts $summary "clock_${name}_${corner}_latency_max [format %.1f $latest] $latest_pin"
    puts $summary "clock_${name}_${corner}_spread [format %.1f [expr {$latest - $earliest}]]"
    if {[info exists register_earliest]} {
      puts $summary "clock_${name}_${corner}_register_spread [format %.1f [expr {$register_latest - $register_earliest}]]"
    }
    puts $summary "clock_${name}_${corner}_pin_slew_max [format %.1f $worst_slew] $worst_slew_pin"

    set worst_gap 0.0
    set worst_port_pin ""
    set outside 0
    dict for {cell_name flag} $port_registers {
      foreach pin [get_pins -quiet $cell_name/CLK] {
        set key [get_full_name $pin]
        if {![info exists arrival($key)]} {
          continue
        }
        set gap [expr {abs($arrival($key) - $mean)}]
        if {$gap > $port_register_window} {
          incr outside
        }
        if {$gap > $worst_gap} {
          set worst_gap $gap
          set worst_port_pin $key
        }
      }
    }
    puts $summary "clock_${name}_${corner}_port_register_gap_max [format %.1f $worst_gap] $worst_port_pin"
    puts $summary "clock_${name}_${corner}_port_registers_outside_${port_register_window} $outside"

    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/$macro_clock_pin]
      set time [clock_arrival $pin $name $corner]
      if {$time ne ""} {
        puts $summary "clock_${name}_${corner}_macro_from_mean [$inst getName] [format %.1f [expr {$time - $mean}]] slew [format %.1f [slew_at $pin $corner]]"
      }
      # the memory's inputs and its clock gate's enable, worst setup and hold
      if {$name eq "clk"} {
        set inputs [get_pins -quiet [$inst getName]/* -filter "direction == input"]
        set gate_name [regsub {\.u_ram$} [$inst getName] ""].u_clock_gate.u_icg
        set enable [get_pins -quiet $gate_name/$macro_gate_enable_pin]
        if {[llength $enable] == 0} {
          error "no clock gate $gate_name for [$inst getName]"
        }
        set figures {}
        foreach {label pins} [list input $inputs gate_enable $enable] {
          foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1]
            lappend figures ${label}_$check [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
          }
        }
        puts $summary "macro_${corner}_slack [$inst getName] $figures"
      }
    }
  }
}
close $summary
