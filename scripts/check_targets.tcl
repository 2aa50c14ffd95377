# FINAL_DEF=... NETLIST=... [TARGETS_DIR=build/targets] openroad -exit -no_init scripts/check_targets.tcl
# NETLIST is the synthesized netlist that set the outline. Times are in ps.

source flow/settings.tcl

# targets
set slvt_share_max 0.35
# the outline of 52% holds the window beat buffer of release 1.8 at 59.2%
# (58.7% in the 24-engine derivative)
set utilization_target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 0.592}]
set utilization_tolerance 0.005
set aspect_target 1.5
set aspect_tolerance 0.01
set port_register_window 30.0
set corners {SS TT FF}

set check_threads 4
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set extract_rules $rcx_rules
set out_dir [expr {[info exists ::env(TARGETS_DIR)] ? $::env(TARGETS_DIR) : "build/targets"}]
file mkdir $out_dir
set report [open $out_dir/targets.txt w]

set failures 0
proc result {name ok detail} {
  set line "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  puts $line
  puts $::report $line
  flush $::report
  if {!$ok} {
    incr ::failures
  }
}

proc note {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc finish {} {
  note "targets check: $::failures failed"
  close $::report
  exit [expr {$::failures ? 1 : 0}]
}

proc percent {share} {
  return "[format %.2f [expr {100.0 * $share}]]%"
}

# inputs
set inputs [list $tech_lef $sdc_file $extract_rules {*}$cell_lefs {*}$macro_lefs]
foreach corner $corners {
  foreach lib $slow_libs {
    lappend inputs [string map [list _SS_ _${corner}_] $lib]
  }
}
foreach name {FINAL_DEF NETLIST} {
  if {![info exists ::env($name)]} {
    result inputs 0 "$name is not set"
    finish
  }
  lappend inputs $::env($name)
}
set missing {}
foreach path $inputs {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  result inputs 0 "not readable: [join $missing ", "]"
  finish
}

note "layout $::env(FINAL_DEF) of [clock format [file mtime $::env(FINAL_DEF)] -format {%Y-%m-%d %H:%M:%S}]"

set_thread_count $check_threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $slow_libs {
    read_liberty -corner $corner [string map [list _SS_ _${corner}_] $lib]
  }
}
read_def $::env(FINAL_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# vt mix over the cells that carry logic: fill, decap, taps and macros aside
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
array set vt_count {L 0 R 0 SL 0}
array set vt_area {L 0.0 R 0.0 SL 0.0}
set logic_count 0
set logic_area 0.0
set tap_area 0.0
set macro_area 0.0
set unknown_vt {}
array set viewed {}
array set macro_viewed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 $master]}]
    set macro_viewed([$master getName]) 1
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [um2 $master]}]
  }
  if {[$master getType] in $physical_types} {
    continue
  }
  incr logic_count
  set logic_area [expr {$logic_area + [um2 $master]}]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    lappend unknown_vt [$master getName]
    continue
  }
  incr vt_count($vt)
  set vt_area($vt) [expr {$vt_area($vt) + [um2 $master]}]
  set viewed([$master getName]) 1
}

# every logic cell needs a timing view at each corner
set no_liberty {}
foreach name [array names viewed] {
  foreach corner $corners {
    if {[get_lib_cells -quiet *_${corner}_*/$name] eq ""} {
      lappend no_liberty "$name at $corner"
    }
  }
}
foreach name [array names macro_viewed] {
  if {[get_lib_cells -quiet */$name] eq ""} {
    lappend no_liberty $name
  }
}
result liberty [expr {[llength $no_liberty] == 0}] \
  [expr {[llength $no_liberty] ? "[llength $no_liberty] masters with no view: [join [lrange [lsort $no_liberty] 0 4] ", "]" \
    : "[array size viewed] cell masters, each with a view at [join $corners ", "]"}]

if {$logic_count == 0 || [llength $unknown_vt]} {
  result vt_mix 0 "cannot classify [llength $unknown_vt] of $logic_count cells: [join [lrange [lsort -unique $unknown_vt] 0 4] ", "]"
} else {
  set slvt_share [expr {double($vt_count(SL)) / $logic_count}]
  set shares {}
  foreach vt {L R SL} {
    lappend shares "$vt $vt_count($vt) ([percent [expr {double($vt_count($vt)) / $logic_count}]] of cells, [percent [expr {$vt_area($vt) / $logic_area}]] of area)"
  }
  result vt_mix [expr {$slvt_share <= $slvt_share_max}] \
    "SLVT [percent $slvt_share] of $logic_count cells (limit [percent $slvt_share_max]); [join $shares ", "]"
}

# outline and the starting utilization: the synthesized netlist's cells and
# macros over the core of the final layout
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] \
  "die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um, aspect [format %.4f $aspect] (limit $aspect_target within [expr {100 * $aspect_tolerance}]%)"

set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set netlist_cells 0.0
set netlist_macros 0.0
set unknown_masters {}
set netlist [open $::env(NETLIST)]
set modules 0
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*module\s} $line]} {
    incr modules
  } elseif {[regexp {^\s*([A-Za-z_]\w*)\s+\S+\s*\(} $line -> name] && $name ni {module input output inout wire assign}} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      lappend unknown_masters $name
    } elseif {[$master isBlock]} {
      set netlist_macros [expr {$netlist_macros + [um2 $master]}]
    } else {
      set netlist_cells [expr {$netlist_cells + [um2 $master]}]
    }
  }
}
close $netlist
if {$modules != 1 || [llength $unknown_masters] || $netlist_cells == 0.0 || $core_area == 0.0} {
  result utilization 0 "cannot read the flat netlist $::env(NETLIST): $modules modules, [llength $unknown_masters] instances of no LEF master ([join [lrange [lsort -unique $unknown_masters] 0 4] ", "])"
} else {
  set utilization [expr {($netlist_cells + $netlist_macros) / $core_area}]
  result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    "[percent $utilization] at the start ([format %.0f $netlist_cells] um2 cells and [format %.0f $netlist_macros] um2 macros over [format %.0f $core_area] um2; limit [percent $utilization_target] within [format %.1f [expr {100 * $utilization_tolerance}]] points)"
  note "final utilization [percent [expr {($logic_area + $tap_area + $macro_area) / $core_area}]] ([format %.0f $logic_area] um2 cells, [format %.0f $tap_area] um2 taps, [format %.0f $macro_area] um2 macros; no limit)"
}

# Parasitics go through a SPEF file, because this build's extract_parasitics
# leaves the timer's nets unannotated.
extract_parasitics -ext_model_file $extract_rules
write_spef $out_dir/$design_top.spef
read_spef $out_dir/$design_top.spef
set ::clock_tree_built 1
read_sdc $sdc_file

# clock arrivals at the register clock pins, midway between early and late,
# from the rising edge; macros and clock gates are no registers
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    lappend sinks $pin
  }
}
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set members {}
set unclocked {}
foreach corner $corners {
  foreach pin $sinks {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set found 0
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
      if {$clock in $clock_names} {
        set arrival($clock,$corner,[get_full_name $pin]) [expr {($early + $late) / 2.0}]
        dict lappend members $clock,$corner [get_full_name $pin]
        set found 1
      }
    }
    if {!$found} {
      lappend unclocked "[get_full_name $pin] at $corner"
    }
  }
}
result clock_arrival [expr {[llength $sinks] > 0 && [llength $unclocked] == 0}] \
  [expr {[llength $unclocked] ? "[llength $unclocked] register clock pins with no rising clock arrival: [join [lrange $unclocked 0 4] ", "]" \
    : "[llength $sinks] register clock pins, each with an arrival at [join $corners ", "]"}]

# registers that ports reach or that reach ports
set port_ends {}
foreach port [all_inputs -no_clocks] {
  foreach pin [get_fanout -from $port -endpoints_only -trace_arcs enabled] {
    if {![get_property $pin is_port]} {
      dict set port_ends [get_full_name [$pin instance]] [get_property [$pin instance] ref_name]
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -trace_arcs enabled] {
    if {![get_property $pin is_port]} {
      dict set port_ends [get_full_name [$pin instance]] [get_property [$pin instance] ref_name]
    }
  }
}
set sink_of_cell {}
foreach pin $sinks {
  dict set sink_of_cell [get_full_name [$pin instance]] [get_full_name $pin]
}
set port_registers {}
set left_out {}
foreach cell_name [dict keys $port_ends] {
  if {[dict exists $sink_of_cell $cell_name]} {
    lappend port_registers [dict get $sink_of_cell $cell_name]
  } else {
    lappend left_out "$cell_name ([dict get $port_ends $cell_name])"
  }
}
note "port registers [llength $port_registers]; port endpoints that are no register, left out: [llength $left_out]"
foreach entry [lsort $left_out] {
  puts $report "  left out $entry"
}

# insertion delay and port registers against the mean, by clock and corner
if {[llength $port_registers] == 0} {
  result port_skew 0 "no register reached from or reaching a port was found"
}
foreach clock $clock_names {
  foreach corner $corners {
    if {![dict exists $members $clock,$corner]} {
      result port_skew_${clock}_$corner 0 "no register has an arrival of $clock"
      continue
    }
    set times [lmap pin [dict get $members $clock,$corner] {set arrival($clock,$corner,$pin)}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    note "insertion $clock $corner: mean [format %.1f $mean], min [format %.1f [tcl::mathfunc::min {*}$times]], max [format %.1f [tcl::mathfunc::max {*}$times]] ps over [llength $times] registers"

    set worst_gap 0.0
    set worst_pin ""
    set measured 0
    set outside {}
    foreach pin $port_registers {
      if {![info exists arrival($clock,$corner,$pin)]} {
        continue
      }
      incr measured
      set gap [expr {abs($arrival($clock,$corner,$pin) - $mean)}]
      if {$gap > $port_register_window} {
        lappend outside "$pin [format %+.1f [expr {$arrival($clock,$corner,$pin) - $mean}]]"
      }
      if {$gap >= $worst_gap} {
        set worst_gap $gap
        set worst_pin $pin
      }
    }
    set detail "[format %.1f $worst_gap] ps worst of $measured port registers (limit $port_register_window)"
    if {$measured} {
      append detail " at $worst_pin"
    }
    if {[llength $outside]} {
      append detail "; [llength $outside] outside: [join [lrange $outside 0 2] ", "]"
      foreach entry $outside {
        puts $report "  outside $clock $corner $entry"
      }
    }
    result port_skew_${clock}_$corner [expr {$measured > 0 && [llength $outside] == 0}] $detail
  }
}

finish
