source eco/load_corners.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
set rc_script $eco_rc_script
source flow/constraints.tcl

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# the base layers before the change
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

proc pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [pin_signature $net]
  }
}

# the patch, one pin a line
proc find_iterm {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch names instance $inst_name, which the database does not hold"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "patch names pin $pin_name of $inst_name ([[$inst getMaster] getName]), which it does not have"
  }
  release $inst
  if {[$iterm getNet] ne "NULL"} {
    release [$iterm getNet]
  }
  return $iterm
}

# Spares and their tie nets are dont_touch, which bars their connections
# too, so each is released for the change and held again after it.
set held {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

set metal_net_prefix metal_
set metal_route_layers M2-M4
global_route -start_incremental
set connected 0
set disconnected 0
set created {}
set file [open $::env(PATCH)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  switch -- [lindex $line 0] {
    disconnect {
      set iterm [find_iterm [lindex $line 1] [lindex $line 2]]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
        incr disconnected
      }
    }
    connect {
      lassign $line word inst_name pin_name net_name
      set iterm [find_iterm $inst_name $pin_name]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        if {![string match $metal_net_prefix* $net_name]} {
          error "patch connects $inst_name/$pin_name to net $net_name, which the database does not hold"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend created $net_name
      }
      release $net
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      incr connected
    }
    default {
      error "patch line not understood: $line"
    }
  }
}
close $file
foreach object $held {
  $object setDoNotTouch 1
}
if {$connected == 0} {
  error "the patch $::env(PATCH) connects nothing"
}
puts "patch: $connected pins connected, $disconnected disconnected, [llength $created] new nets"

# the nets whose pins changed lose their wires and are routed again
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_signature $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "nets with changed pins: [llength $changed]"

# The changed nets keep to the lower layers, so that a respin needs fewer
# masks. They are the only unrouted nets, so the limit holds them alone.
set_routing_layers -signal $metal_route_layers
global_route -end_incremental -congestion_report_file $report_dir/metal_congestion.rpt
detailed_route -output_drc $report_dir/metal_route_drc.rpt -verbose 1

# nothing in the base layers may have changed
set faults {}
dict for {name entry} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name removed"
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $entry} {
    lappend faults "$name changed from $entry"
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend faults "[$inst getName] added"
  }
}
if {[llength $faults]} {
  error "the change moved the base layers: [llength $faults] cells, first [join [lrange $faults 0 4] {; }]"
}

set antenna_count [check_antennas -report_file $report_dir/metal_antennas.txt]
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

drt::check_drc -output_file $report_dir/metal_check.rpt
set violation_count 0
set file [open $report_dir/metal_check.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match -nocase "*violation type*" $line]} {
    incr violation_count
  }
}
close $file

set summary [open $report_dir/metal_summary.txt w]
puts $summary "pins_connected $connected"
puts $summary "pins_disconnected $disconnected"
puts $summary "nets_created [llength $created]"
puts $summary "nets_pins_changed [llength $changed]"
puts $summary "cells_changed 0"
puts $summary "antenna_violations $antenna_count"
puts $summary "router_violations $violation_count"
close $summary
set file [open $report_dir/metal_changed_nets.txt w]
puts $file [join $changed "\n"]
close $file

# timing of the changed logic at every corner, on the updated rules
source flow/constraints.tcl
set spef_dir [file dirname $::env(OUT_DB)]
extract_parasitics -ext_model_file $eco_rules
write_spef $spef_dir/metal.spef
read_spef $spef_dir/metal.spef
set report_stage metal
source flow/report_stage.tcl
