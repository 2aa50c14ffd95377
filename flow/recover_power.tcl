set start_time [clock seconds]
source flow/load_corners.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
source flow/constraints.tcl

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Timing is judged as the stage reports judge it, with the scan ports held by
# the constraints. A swap only slows data paths, so the shift-mode hold paths
# that the repairs time with the ports free can only gain.
set extract_rules $rcx_rules
extract_for_timing $extract_rules

proc threshold_of {master} {
  if {[regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

proc is_physical {master} {
  foreach pattern [concat $::filler_masters [list $::tap_master]] {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# figures WHEN: cells by threshold, leakage, slack and limits as name value lines
proc figures {when} {
  set lines {}
  set counts {SL 0 L 0 R 0}
  set total 0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set split [threshold_of $master]
    if {$split eq "" || [is_physical $master]} {
      continue
    }
    dict incr counts [lindex $split 1]
    incr total
  }
  lappend lines "cells_$when $total"
  foreach vt {SL L R} {
    lappend lines "cells_${vt}_$when [dict get $counts $vt]"
  }
  lappend lines "slvt_share_pct_$when [format %.2f [expr {100.0 * [dict get $counts SL] / $total}]]"

  # standard cells are every group but the memories
  foreach corner {typical slow} {
    with_output_to_variable text [list report_power -corner $corner -digits 4]
    set leakage {}
    foreach line [split $text "\n"] {
      if {[llength $line] >= 5 && [lindex $line 0] in {Sequential Combinational Clock Macro Total}} {
        dict set leakage [lindex $line 0] [lindex $line 3]
      }
    }
    if {![dict exists $leakage Total] || ![dict exists $leakage Macro]} {
      error "no leakage in the power report at $corner"
    }
    set cells [expr {[dict get $leakage Total] - [dict get $leakage Macro]}]
    lappend lines "leakage_${corner}_uw_$when [format %.2f [expr {1e6 * $cells}]]"
    foreach group {Sequential Combinational Clock} {
      lappend lines "leakage_${corner}_[string tolower $group]_uw_$when [format %.2f [expr {1e6 * [dict get $leakage $group]}]]"
    }
  }

  foreach corner $::corner_names {
    lappend lines "setup_worst_slack_${corner}_$when [format %.1f [worst_slack -max -scene $corner]]"
    lappend lines "setup_tns_${corner}_$when [format %.1f [total_negative_slack -max -scene $corner]]"
    lappend lines "hold_worst_slack_${corner}_$when [format %.1f [worst_slack -min -scene $corner]]"
  }
  lappend lines "max_slew_violations_$when [sta::max_slew_violation_count]"
  lappend lines "max_capacitance_violations_$when [sta::max_capacitance_violation_count]"
  return $lines
}

set summary_lines [figures before]

# Floors. A database that is already under one keeps its own figure as the
# floor, so that the stage never makes it worse.
set setup_floor [expr {min($recover_setup_floor, [worst_slack -max])}]
set hold_floor [expr {min($routed_hold_margin, [worst_slack -min])}]
set limits_before [limit_violations]

# cells that keep their threshold: the clock network, registers, latches,
# clock gates, ties, fill, decap, taps and dont_touch cells
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_clock]} {
    dict set clock_cells [[sta::sta_to_db_inst [get_property $pin instance]] getName] 1
  }
}
set tie_bases {}
foreach tie [list $tie_low $tie_high] {
  lappend tie_bases [lindex [threshold_of [lindex $tie 0]] 0]
}

set candidates {}
set candidate_masters {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set split [threshold_of $master]
  if {$split eq "" || [lindex $split 1] eq "R" || [is_physical $master]} {
    continue
  }
  set db_inst [sta::sta_to_db_inst $inst]
  set lib_cell [get_property $inst liberty_cell]
  if {$lib_cell eq "" || [get_property $lib_cell is_sequential] || [get_property $lib_cell is_clock_gate]
      || [get_property $lib_cell is_macro] || [lindex $split 0] in $tie_bases
      || [dict exists $clock_cells [$db_inst getName]] || [$db_inst isDoNotTouch]} {
    continue
  }
  dict set candidates [get_full_name $inst] $inst
  dict set candidate_masters [get_full_name $inst] $master
}
puts "recovery candidates: [dict size $candidates]"

# worst setup slack through a cell, at its outputs
proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc swap_back {name} {
  replace_cell [dict get $::candidates $name] [dict get $::swaps $name]
  dict unset ::swaps $name
}

# The swap of a cell adds roughly this share of its new delay to every path
# through it. It is set low on purpose: a path that still misses after the
# first cells are taken back gets more taken back in the next round.
set delay_share 0.15

# revert_failures NAMES: takes back swaps among NAMES on the paths that miss
# a floor, and on the nets that break a limit, until nothing misses; returns
# the names taken back
proc revert_failures {names} {
  set reverted {}
  while {1} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set limits [limit_violations]
    if {$setup >= $::setup_floor && $hold >= $::hold_floor && $limits <= $::limits_before} {
      return $reverted
    }
    set live {}
    foreach name $names {
      if {[dict exists $::swaps $name]} {
        dict set live $name 1
      }
    }
    if {[dict size $live] == 0} {
      error "timing misses a floor with no swap left to take back (setup $setup, hold $hold, limits $limits)"
    }

    set picked {}
    if {$setup < $::setup_floor} {
      foreach end [find_timing_paths -path_delay max -slack_max $::setup_floor -group_path_count 100000 \
          -endpoint_path_count 1] {
        set deficit [expr {$::setup_floor - [get_property $end slack]}]
        if {$deficit <= 0} {
          continue
        }
        set on_path {}
        set previous ""
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          set arrival [get_property $point arrival]
          if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && $previous ne ""} {
            set name [get_full_name [get_property $pin instance]]
            if {[dict exists $live $name]} {
              lappend on_path [list $name [expr {$arrival - $previous}]]
            }
          }
          set previous $arrival
        }
        set gained 0.0
        foreach entry [lsort -real -decreasing -index 1 $on_path] {
          if {$gained >= $deficit} {
            break
          }
          dict set picked [lindex $entry 0] 1
          set gained [expr {$gained + $::delay_share * [lindex $entry 1]}]
        }
      }
    }
    if {$hold < $::hold_floor} {
      foreach end [find_timing_paths -path_delay min -slack_max $::hold_floor -group_path_count 100000 \
          -endpoint_path_count 1] {
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          if {![get_property $pin is_port] && [dict exists $live [get_full_name [get_property $pin instance]]]} {
            dict set picked [get_full_name [get_property $pin instance]] 1
          }
        }
      }
    }
    if {$limits > $::limits_before} {
      with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
      foreach line [split $text "\n"] {
        if {![string match *VIOLATED* $line]} {
          continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $line 0]]]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set name [get_full_name [get_property $driver instance]]
          if {[dict exists $live $name]} {
            dict set picked $name 1
          }
        }
      }
    }

    # a miss that no swap of the list lies on takes back the whole list
    if {[dict size $picked] == 0} {
      set picked $live
    }
    foreach name [lsort [dict keys $picked]] {
      swap_back $name
      lappend reverted $name
    }
  }
}

# One threshold step at a time, SL to L and then L to R, each in batches
# from the most slack down. A cell under the floor is passed over, since
# its swap could only be taken back.
set swaps {}
set steps {}
foreach {from to} {SL L L R} {
  set order {}
  dict for {name inst} $candidates {
    set split [threshold_of [get_property $inst ref_name]]
    if {[lindex $split 1] ne $from} {
      continue
    }
    set target [lindex $split 0]_ASAP7_75t_$to
    set target_cell [lindex [get_lib_cells -quiet */$target] 0]
    if {$target_cell eq "" || [get_property $target_cell dont_use]} {
      continue
    }
    lappend order [list $name [cell_slack $inst]]
  }
  set order [lsort -real -decreasing -index 1 [lsort -index 0 $order]]

  set kept 0
  set reverted 0
  for {set first 0} {$first < [llength $order]} {incr first $recover_batch_size} {
    set batch {}
    foreach entry [lrange $order $first [expr {$first + $recover_batch_size - 1}]] {
      set name [lindex $entry 0]
      if {[cell_slack [dict get $candidates $name]] >= $setup_floor} {
        lappend batch $name
      }
    }
    foreach name $batch {
      set inst [dict get $candidates $name]
      set master [get_property $inst ref_name]
      if {![replace_cell $inst [lindex [threshold_of $master] 0]_ASAP7_75t_$to]} {
        error "$name: $master has no $to twin to take"
      }
      dict set swaps $name $master
    }
    set taken_back [revert_failures $batch]
    incr kept [expr {[llength $batch] - [llength $taken_back]}]
    incr reverted [llength $taken_back]
    set swaps {}
  }
  lappend steps $from $to $kept $reverted
  puts "$from to $to: [llength $order] tried, $kept kept, $reverted taken back"
}

# Fresh extraction prices the nets that have become critical exactly, so
# the floors are checked once more on it, and any swap that now misses goes
# back to where it started.
set final_swaps {}
dict for {name inst} $candidates {
  set original [dict get $candidate_masters $name]
  if {[get_property $inst ref_name] ne $original} {
    dict set final_swaps $name $original
  }
}
extract_for_timing $extract_rules
set swaps $final_swaps
set taken_back [revert_failures [dict keys $final_swaps]]
puts "taken back after extraction: [llength $taken_back]"

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

lappend summary_lines "recover_setup_floor $setup_floor"
lappend summary_lines "recover_hold_floor $hold_floor"
lappend summary_lines "recover_candidates [dict size $candidates]"
foreach {from to kept reverted} $steps {
  lappend summary_lines "swaps_${from}_to_${to} $kept"
  lappend summary_lines "swaps_${from}_to_${to}_taken_back $reverted"
}
lappend summary_lines "swaps_taken_back_after_extraction [llength $taken_back]"
set summary_lines [concat $summary_lines [figures after]]
foreach line $summary_lines {
  dict set figure [lindex $line 0] [lindex $line 1]
}
foreach corner {typical slow} {
  set before [dict get $figure leakage_${corner}_uw_before]
  set after [dict get $figure leakage_${corner}_uw_after]
  lappend summary_lines "leakage_${corner}_change_pct [format %.1f [expr {100.0 * ($after - $before) / $before}]]"
}
lappend summary_lines "runtime_s [expr {[clock seconds] - $start_time}]"

set summary [open $report_dir/recover_power.txt w]
puts $summary "# recover_power: threshold swaps on the routed database; slack in ps, leakage in uW of the standard cells"
foreach line $summary_lines {
  puts $summary $line
}
close $summary
