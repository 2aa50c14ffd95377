source eco/load_corners.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
set rc_script $eco_rc_script
source flow/constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# banned masters and their replacements
set banned {}
set file [open $eco_banned]
foreach line [split [read $file] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line ne ""} {
    dict set banned [lindex $line 0] [lindex $line 1]
  }
}
close $file
if {[dict size $banned] == 0} {
  error "$eco_banned lists no banned master"
}

set replacement {}
set file [open $::env(REPLACEMENTS)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    dict set replacement [lindex $line 0] [lrange $line 2 end]
  }
}
close $file

set banned_cells {}
foreach master [dict keys $banned] {
  lappend banned_cells {*}[get_lib_cells -quiet */$master]
}
set_dont_use $banned_cells

# count_banned FILE TITLE: writes the banned instances by rule and master, returns the total
proc count_banned {path title} {
  set counts {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::banned $master]} {
      dict incr counts "[dict get $::banned $master] $master"
    }
  }
  set file [open $path w]
  puts $file "# $title"
  set total 0
  foreach rule {slvt_flop aoi_oai_4} {
    set rule_total 0
    set lines {}
    foreach key [lsort [dict keys $counts "$rule *"]] {
      set count [dict get $counts $key]
      lappend lines [format "  %-28s %6d" [lindex $key 1] $count]
      incr rule_total $count
    }
    puts $file [format "%-30s %6d" $rule $rule_total]
    foreach line $lines {
      puts $file $line
    }
    incr total $rule_total
  }
  puts $file [format "%-30s %6d" total $total]
  close $file
  return $total
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return "[$wire getLength] [$wire count] [[$wire getBBox] ll] [[$wire getBBox] ur]"
}

# the pins of a net and where their cells stand
proc pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc pin_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [pin_signature $net]
    }
  }
  return $signatures
}

# route_changes PINS_BEFORE EXTRA_NETS STEP: destroys the wires of the nets
# whose pins changed or moved, and of EXTRA_NETS, routes them again and
# returns their names
proc route_changes {pins_before extra_nets step} {
  set changed $extra_nets
  dict for {name signature} [pin_signatures] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $signature} {
      lappend changed $name
    }
  }
  set changed [lsort -unique $changed]
  foreach name $changed {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::report_dir/${step}_congestion.rpt
  detailed_route -output_drc $::report_dir/${step}_route_drc.rpt -verbose 1
  return $changed
}

set banned_before [count_banned $report_dir/banned_before.txt "banned instances of the frozen database"]
puts "banned instances before: $banned_before"

# the frozen layout
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set frozen_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set frozen_wires [$net getName] [wire_signature $net]
  }
}
set frozen_clock_cells {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL"} {
    set inst [$driver getInst]
    dict set frozen_clock_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

# timing of the frozen layout under the updated rules, with the scan ports
# held as the constraints hold them
set spef_dir [file dirname $::env(OUT_DB)]
extract_parasitics -ext_model_file $eco_rules
write_spef $spef_dir/eco_before.spef
read_spef $spef_dir/eco_before.spef
set report_stage eco_before
source flow/report_stage.tcl
unset_case_analysis [get_ports $place_free_ports]

remove_fillers
set frozen_pins [pin_signatures]
global_route -start_incremental

# A banned flop takes the same flop of another threshold in place, and its
# nets are rerouted if the pins of the two differ. A banned AOI or OAI gate
# becomes the non-inverting gate at its place and an inverter beside it,
# under new names, and is removed.
set touched {}
set swapped {}
set added {}
set index 0
set log [open $report_dir/eco_replaced.txt w]
puts $log "# frozen instance, master, action, new instances"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $banned $master]} {
    continue
  }
  if {![dict exists $replacement $master]} {
    error "$name: no replacement for $master"
  }
  set action [dict get $replacement $master]
  switch [lindex $action 0] {
    swap {
      set old_master [$inst getMaster]
      set new_master [$db findMaster [lindex $action 1]]
      if {$new_master eq "NULL" || ![$inst swapMaster $new_master]} {
        error "$name: $master cannot be swapped for [lindex $action 1]"
      }
      foreach mterm [$old_master getMTerms] {
        set other [$new_master findMTerm [$mterm getName]]
        if {[[$mterm getBBox] ll] ne [[$other getBBox] ll] || [[$mterm getBBox] ur] ne [[$other getBBox] ur]} {
          set net [[$inst findITerm [$mterm getName]] getNet]
          if {$net ne "NULL"} {
            lappend touched [$net getName]
          }
        }
      }
      dict set swapped $name 1
      puts $log "$name $master swap [lindex $action 1]"
    }
    split {
      lassign $action kind gate_master pin_map output gate_output inverter_master inverter_input inverter_output
      lassign [$inst getLocation] x y
      set orient [$inst getOrient]
      set out_net [[$inst findITerm $output] getNet]
      if {$out_net eq "NULL"} {
        error "$name: output $output is not connected"
      }
      foreach new_name [list eco_${index}_gate eco_${index}_inv] {
        if {[$block findInst $new_name] ne "NULL"} {
          error "an instance $new_name is already in the database"
        }
      }
      if {[$block findNet eco_${index}_net] ne "NULL"} {
        error "a net eco_${index}_net is already in the database"
      }
      set gate [odb::dbInst_create $block [$db findMaster $gate_master] eco_${index}_gate]
      set inverter [odb::dbInst_create $block [$db findMaster $inverter_master] eco_${index}_inv]
      set net [odb::dbNet_create $block eco_${index}_net]
      foreach pair [split $pin_map ,] {
        lassign [split $pair :] pin gate_pin
        set in_net [[$inst findITerm $pin] getNet]
        if {$in_net ne "NULL"} {
          [$gate findITerm $gate_pin] connect $in_net
        }
      }
      [$inst findITerm $output] disconnect
      [$gate findITerm $gate_output] connect $net
      [$inverter findITerm $inverter_input] connect $net
      [$inverter findITerm $inverter_output] connect $out_net

      $gate setOrient $orient
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      $inverter setOrient $orient
      $inverter setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
      $inverter setPlacementStatus PLACED
      odb::dbInst_destroy $inst
      lappend added [$gate getName] [$inverter getName]
      puts $log "$name $master split [$gate getName] $gate_master [$inverter getName] $inverter_master"
      incr index
    }
    default {
      error "$name: no replacement for $master"
    }
  }
}
close $log
global_connect
puts "swapped [dict size $swapped], split $index into [llength $added] cells"

# Every other cell is locked while the new ones are legalized and repaired,
# so that only new and resized cells move.
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name] && ![dict exists $swapped $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "locked $locked cells"
detailed_placement -max_displacement $eco_displacement_max
set touched [route_changes $frozen_pins $touched eco_edit]

# repair at all corners on the routed replacements, extracted with the updated rules
extract_parasitics -ext_model_file $eco_rules
write_spef $spef_dir/eco_repair.spef
read_spef $spef_dir/eco_repair.spef
set edited_pins [pin_signatures]
global_route -start_incremental
repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
detailed_placement -max_displacement $eco_displacement_max
set repaired [route_changes $edited_pins {} eco_repair]
set touched [lsort -unique [concat $touched $repaired]]

# cells that were locked go back to their own status
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $frozen $name]} {
    $inst setPlacementStatus [lindex [dict get $frozen $name] 4]
  }
}

filler_placement $filler_masters
global_connect
check_placement -verbose
set antenna_count [check_antennas -report_file $report_dir/eco_antennas.txt]

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

drt::check_drc -output_file $report_dir/eco_check.rpt
set violation_count 0
set file [open $report_dir/eco_check.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match -nocase "*violation type*" $line]} {
    incr violation_count
  }
}
close $file

# banned, moved and rerouted against the frozen layout
set banned_after [count_banned $report_dir/banned_after.txt "banned instances of the ECO database"]

proc physical {master} {
  foreach pattern [concat $::filler_masters [list $::tap_master]] {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

set moved 0
set removed 0
set resized 0
set frozen_count 0
foreach {name entry} $frozen {
  lassign $entry master x y orient status
  if {[physical $master]} {
    continue
  }
  incr frozen_count
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    incr moved
  }
}

set file [open $report_dir/eco_rerouted_nets.txt w]
puts $file "# nets whose wires differ from the frozen layout"
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $frozen_wires $name] || [dict get $frozen_wires $name] ne [wire_signature $net]} {
    puts $file $name
    incr rerouted
  }
}
close $file

set new_count 0
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]] && ![physical [[$inst getMaster] getName]]} {
    incr new_count
  }
}

set clock_changes {}
dict for {name entry} $frozen_clock_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend clock_changes "$name removed"
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $entry} {
    lappend clock_changes "$name [[$inst getMaster] getName] [$inst getLocation] was $entry"
  }
}

set summary [open $report_dir/eco_summary.txt w]
puts $summary "banned_before $banned_before"
puts $summary "banned_after $banned_after"
puts $summary "flops_swapped [dict size $swapped]"
puts $summary "gates_split $index"
puts $summary "cells_added $new_count"
puts $summary "frozen_cells $frozen_count"
puts $summary "frozen_cells_removed $removed"
puts $summary "frozen_cells_moved $moved"
puts $summary "frozen_cells_resized $resized"
puts $summary "unmoved_pct [format %.2f [expr {100.0 * ($frozen_count - $removed - $moved) / $frozen_count}]]"
puts $summary "nets_wires_destroyed [llength $touched]"
puts $summary "nets_wires_destroyed_by_repair [llength $repaired]"
puts $summary "nets_rerouted $rerouted"
puts $summary "clock_tree_cells_changed [llength $clock_changes]"
foreach change $clock_changes {
  puts $summary "  $change"
}
puts $summary "antenna_violations $antenna_count"
puts $summary "router_violations $violation_count"
close $summary

# reports hold the scan ports as the constraints do
source flow/constraints.tcl
extract_parasitics -ext_model_file $eco_rules
write_spef $spef_dir/eco.spef
read_spef $spef_dir/eco.spef
set report_stage eco
source flow/report_stage.tcl
