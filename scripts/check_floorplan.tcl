# PLACED_DEF=... NETLIST=... SCAN_ORDER=... openroad -exit -no_init scripts/check_floorplan.tcl
# NETLIST is the synthesized netlist that set the outline, SCAN_ORDER the
# chain order that the scan stitch writes.

source flow/settings.tcl

# targets
# the outline of 52% holds the window beat buffer of release 1.8 at 59.2%
# (58.7% in the 24-engine derivative)
set utilization_target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 0.592}]
set utilization_tolerance 0.005
set aspect_target 1.5
set aspect_tolerance 0.01
set macro_count 10
set macro_orients {R0 MY}
set rows_beside_min 14.0
set pin_sides {
  south {m_axi_*}
  west {desc_* res_* apb_* pclk presetn}
  north {clk rst_n scan_en test_mode scan_in* scan_out*}
}
set top_signal_layer 7
set reserved_target_layer M7
set reserved_target_every 3
set chain_total 16
set core_chain_clock clk
set apb_chain 15
set apb_chain_clock pclk
set chain_balance 0.10
set latch_masters {DLL* DHL*}
set lockup_masters {DLL*}
set array_registers {u_sad.g_engine* u_sad.segment* u_sad.u_select*}
set array_memories {*win_mem0* *win_mem1*}
set read_data_registers {u_fetch.u_port.r_slot*}

set failures 0
proc result {name ok detail} {
  if {$ok} {
    puts "pass $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

foreach name {PLACED_DEF NETLIST SCAN_ORDER} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL inputs: $name is not set or not readable"
    exit 1
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [$site getHeight]
set site_width [$site getWidth]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] \
  "die [um [$die dx]] x [um [$die dy]] um, aspect [format %.4f $aspect] (target $aspect_target within [expr {100 * $aspect_tolerance}]%)"

# utilization at the floorplan: the synthesized netlist's cells and the
# macros over the core of the placed layout
array set cell_area {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set cell_area([$master getName]) [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set netlist [open $::env(NETLIST)]
set module ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*module\s+([^\s(]+)} $line -> module]} {
    set contents($module) {}
  } elseif {[regexp {^\s*endmodule} $line]} {
    set module ""
  } elseif {$module ne "" && [regexp {^\s*(\S+)\s+\S+\s*\(} $line -> master_name]
            && $master_name ni {input output inout wire assign}} {
    lappend contents($module) $master_name
  }
}
close $netlist

# {cell area, macro area} of a module and the modules that it holds
proc module_area {module} {
  if {[info exists ::area_of($module)]} {
    return $::area_of($module)
  }
  set cells 0.0
  set macros 0.0
  foreach master_name $::contents($module) {
    if {[info exists ::contents($master_name)]} {
      lassign [module_area $master_name] inner_cells inner_macros
      set cells [expr {$cells + $inner_cells}]
      set macros [expr {$macros + $inner_macros}]
    } elseif {![info exists ::cell_area($master_name)]} {
      error "the netlist holds $master_name, which is neither a module nor a LEF master"
    } elseif {$master_name in $::macro_masters} {
      set macros [expr {$macros + $::cell_area($master_name)}]
    } else {
      set cells [expr {$cells + $::cell_area($master_name)}]
    }
  }
  set ::area_of($module) [list $cells $macros]
  return $::area_of($module)
}

lassign [module_area $design_top] std_area macro_area
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($std_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  "[format %.2f [expr {100 * $utilization}]]% ([format %.0f $std_area] um2 cells and [format %.0f $macro_area] um2 macros over [format %.0f $core_area] um2)"

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result macro_count [expr {[llength $macros] == $macro_count}] "[llength $macros] macros (target $macro_count)"

set turned {}
foreach inst $macros {
  if {[lsearch -exact $macro_orients [$inst getOrient]] < 0} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
result macro_orientation [expr {[llength $turned] == 0}] \
  [expr {[llength $turned] ? [join $turned ", "] : "all [join $macro_orients " or "]"}]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# keep-out: no row within the flow's halo of a macro
set halo [expr {round($fp_macro_halo * $dbu)}]
set crowded {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach row $rows {
    lassign $row rx1 ry1 rx2 ry2
    if {$rx1 < $x2 && $rx2 > $x1 && $ry1 < $y2 && $ry2 > $y1} {
      lappend crowded [$inst getName]
      break
    }
  }
}
result macro_keepout [expr {$fp_macro_halo > 0 && [llength $crowded] == 0}] \
  [expr {[llength $crowded] ? "rows within $fp_macro_halo um of [join $crowded ", "]" : "no row within $fp_macro_halo um of a macro"}]

# Beside each macro side lies either nothing (it abuts the core edge or
# another macro, closer than a site or a row) or at least 14 um of rows.
proc rows_beside {side box gap_low gap_high} {
  lassign $box x1 y1 x2 y2
  set depth 0
  if {$side in {west east}} {
    set depth -1
    foreach row $::rows {
      lassign $row rx1 ry1 rx2 ry2
      if {$ry1 >= $y1 && $ry2 <= $y2 && $rx1 < $gap_high && $rx2 > $gap_low} {
        set length [expr {min($rx2, $gap_high) - max($rx1, $gap_low)}]
        if {$depth < 0 || $length < $depth} {
          set depth $length
        }
      }
    }
    return [expr {max($depth, 0)}]
  }
  set levels {}
  foreach row $::rows {
    lassign $row rx1 ry1 rx2 ry2
    if {$rx1 < $x2 && $rx2 > $x1 && $ry1 >= $gap_low && $ry2 <= $gap_high} {
      lappend levels $ry1
    }
  }
  return [expr {[llength [lsort -unique $levels]] * $::row_height}]
}

set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set narrow {}
foreach entry $boxes {
  lassign $entry name x1 y1 x2 y2
  set limit(west) [$core xMin]
  set limit(east) [$core xMax]
  set limit(south) [$core yMin]
  set limit(north) [$core yMax]
  foreach other $boxes {
    lassign $other other_name ox1 oy1 ox2 oy2
    if {$other_name eq $name} {
      continue
    }
    if {$oy1 < $y2 && $oy2 > $y1} {
      if {$ox2 <= $x1} { set limit(west) [expr {max($limit(west), $ox2)}] }
      if {$ox1 >= $x2} { set limit(east) [expr {min($limit(east), $ox1)}] }
    }
    if {$ox1 < $x2 && $ox2 > $x1} {
      if {$oy2 <= $y1} { set limit(south) [expr {max($limit(south), $oy2)}] }
      if {$oy1 >= $y2} { set limit(north) [expr {min($limit(north), $oy1)}] }
    }
  }
  foreach {side low high step} [list \
      west $limit(west) $x1 $site_width \
      east $x2 $limit(east) $site_width \
      south $limit(south) $y1 $row_height \
      north $y2 $limit(north) $row_height] {
    if {$high - $low < $step} {
      continue
    }
    set depth [rows_beside $side [list $x1 $y1 $x2 $y2] $low $high]
    if {[um $depth] < $rows_beside_min} {
      lappend narrow "$name $side [format %.2f [um $depth]] um of rows in a gap of [format %.2f [um [expr {$high - $low}]]] um"
    }
  }
}
result macro_rows_beside [expr {[llength $narrow] == 0}] \
  [expr {[llength $narrow] ? [join $narrow "; "] : "every macro side abuts or has $rows_beside_min um of rows or more"}]

# SAD array
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set window_boxes {}
foreach inst $macros {
  if {[matches_any [$inst getName] $array_memories]} {
    set box [$inst getBBox]
    lappend window_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set array_insts {}
set read_data_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set name [plain_name $inst]
  if {[matches_any $name $array_registers]} {
    lappend array_insts $inst
  } elseif {[matches_any $name $read_data_registers]} {
    set box [$inst getBBox]
    if {$read_data_count == 0} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] rx1 ry1 rx2 ry2
    } else {
      set rx1 [expr {min($rx1, [$box xMin])}]
      set ry1 [expr {min($ry1, [$box yMin])}]
      set rx2 [expr {max($rx2, [$box xMax])}]
      set ry2 [expr {max($ry2, [$box yMax])}]
    }
    incr read_data_count
  }
}

# The column is bounded in x alone. Its south end is the window memories'
# bottom edge, and a register placed a few rows below it is no fault as long
# as it stays clear of the read-data registers' box.
if {[llength $window_boxes] != 2 || [llength $array_insts] == 0 || $read_data_count == 0} {
  set missing "[llength $window_boxes] window memories, [llength $array_insts] array registers and $read_data_count read-data registers in the layout"
  result sad_column 0 $missing
  result sad_read_data 0 $missing
} else {
  lassign [lsort -integer -index 0 $window_boxes] west east
  set column_west [lindex $west 2]
  set column_east [lindex $east 0]
  set column_floor [expr {min([lindex $west 1], [lindex $east 1])}]
  set outside {}
  set among {}
  set below 0
  set lowest ""
  set nearest ""
  foreach inst $array_insts {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set where "[plain_name $inst] at ([format %.2f [um $x1]], [format %.2f [um $y1]])"
    if {$x1 < $column_west || $x2 > $column_east} {
      lappend outside $where
    }
    if {$x1 < $rx2 && $x2 > $rx1 && $y1 < $ry2 && $y2 > $ry1} {
      lappend among $where
    }
    if {$y1 < $column_floor} {
      incr below
      if {$lowest eq "" || $y1 < $lowest} {
        set lowest $y1
      }
    }
    set dx [expr {max($rx1 - $x2, $x1 - $rx2, 0)}]
    set dy [expr {max($ry1 - $y2, $y1 - $ry2, 0)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set span "x [format %.2f [um $column_west]] to [format %.2f [um $column_east]] um"
  set under [expr {$below ? ", $below of them below the memories' bottom edge at [format %.2f [um $column_floor]] um, down to [format %.2f [um $lowest]] um" : ""}]
  result sad_column [expr {[llength $outside] == 0}] \
    [expr {[llength $outside] ? "[llength $outside] of [llength $array_insts] array registers outside $span: [join [lrange $outside 0 2] "; "]" \
      : "[llength $array_insts] array registers within $span$under"}]
  set read_box "x [format %.2f [um $rx1]] to [format %.2f [um $rx2]], y [format %.2f [um $ry1]] to [format %.2f [um $ry2]] um"
  result sad_read_data [expr {[llength $among] == 0}] \
    [expr {[llength $among] ? "[llength $among] array registers in the box of the $read_data_count read-data registers ($read_box): [join [lrange $among 0 2] "; "]" \
      : "no array register in the box of the $read_data_count read-data registers ($read_box), the nearest [format %.2f [um $nearest]] um from it"}]
}

# pin sides
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set found ""
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$bpin getBBox]
    if {[$box xMin] == [$die xMin]} {
      set found west
    } elseif {[$box xMax] == [$die xMax]} {
      set found east
    } elseif {[$box yMin] == [$die yMin]} {
      set found south
    } elseif {[$box yMax] == [$die yMax]} {
      set found north
    } else {
      set found inside
    }
  }
  incr pin_count
  if {$wanted eq "" || $found ne $wanted} {
    lappend misplaced "$name on [expr {$found eq "" ? "no edge" : $found}], wanted [expr {$wanted eq "" ? "none" : $wanted}]"
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] of $pin_count: [join [lrange $misplaced 0 9] "; "]" : "$pin_count pins on their edges"}]

# routing layers of the flow
set outside {}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  if {![regexp {^M(\d+)-M(\d+)$} $range -> low high] || $low < 1 || $high > $top_signal_layer || $low > $high} {
    lappend outside "$kind $range"
  }
}
result routing_layers [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? "outside M1-M$top_signal_layer: [join $outside ", "]" : "signal $signal_layers, clock $clock_layers"}]

# One in three tracks of the reserved layer is blocked over the whole die.
set tech [ord::get_db_tech]
set layer [$tech findLayer $reserved_target_layer]
set grid [$block findTrackGrid $layer]
if {[$layer getDirection] eq "VERTICAL"} {
  set tracks [$grid getGridX]
} else {
  set tracks [$grid getGridY]
}
set half_width [expr {[$layer getWidth] / 2}]
set spans {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer} {
    continue
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  } elseif {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    lappend spans [list [$box yMin] [$box yMax]]
  }
}
set spans [lsort -integer -index 0 $spans]
for {set residue 0} {$residue < $reserved_target_every} {incr residue} {
  set by_residue($residue) 0
}
set at 0
set index 0
set blocked_count 0
foreach track $tracks {
  while {$at < [llength $spans] && [lindex $spans $at 1] < $track + $half_width} {
    incr at
  }
  if {$at < [llength $spans] && [lindex $spans $at 0] <= $track - $half_width} {
    incr by_residue([expr {$index % $reserved_target_every}])
    incr blocked_count
  }
  incr index
}
set reserved_ok 0
for {set residue 0} {$residue < $reserved_target_every} {incr residue} {
  set wanted [expr {($index - $residue + $reserved_target_every - 1) / $reserved_target_every}]
  if {$by_residue($residue) == $wanted && $blocked_count == $wanted} {
    set reserved_ok 1
  }
}
result reserved_tracks [expr {$reserved_ok && $reserved_layer eq $reserved_target_layer && $reserved_every == $reserved_target_every}] \
  "$blocked_count of $index $reserved_target_layer tracks blocked over the die (settings: $reserved_layer, one in $reserved_every)"

# scan chains, traced in the layout and compared with the flow's order
proc single_stage {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return {}
}

proc is_latch {inst} {
  foreach pattern $::latch_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# the scan inputs, latch inputs and scan_out ports that a net reaches through buffers and inverters
proc chain_loads {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 8} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_latch $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found [list latch $inst]
    } elseif {[llength [set stage [single_stage $inst]]] > 0} {
      lappend found {*}[chain_loads [[lindex $stage 1] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

# the port at the root of a net, back through buffers, inverters and clock gates
proc root_port {net} {
  if {$net eq "NULL"} {
    return none
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [root_port [[$inst findITerm CLK] getNet]]
    }
    if {[llength [set stage [single_stage $inst]]] > 0} {
      return [root_port [[lindex $stage 0] getNet]]
    }
    return "[$inst getName] ([[$inst getMaster] getName])"
  }
  return none
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {![info exists ::root_of($net)]} {
    set ::root_of($net) [root_port $net]
  }
  return $::root_of($net)
}

# the flop that drives a pin, back through buffers and inverters
proc driving_flop {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {[llength [set stage [single_stage $inst]]] > 0} {
      return [driving_flop [[lindex $stage 0] getNet] [expr {$depth + 1}]]
    }
  }
  return NULL
}

# A synchronizer's first stage is a flop of a lae_sync or lae_reset_sync
# instance whose data does not come from another flop of that instance.
proc first_stage {inst} {
  if {![regexp {^(.*u_(?:rst_)?sync_[^./]*[./])} [$inst getName] -> owner]} {
    return 0
  }
  set source [driving_flop [[$inst findITerm D] getNet] 0]
  return [expr {$source eq "NULL" || [string first $owner [$source getName]] != 0}]
}

set scan_flops {}
set plain_flops {}
set latches {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  if {[is_latch $inst]} {
    lappend latches $inst
  } elseif {[$master findMTerm SI] ne "NULL"} {
    lappend scan_flops $inst
  } else {
    lappend plain_flops "[$inst getName] ([$master getName])"
  }
}
result full_scan [expr {[llength $plain_flops] == 0}] \
  [expr {[llength $plain_flops] ? "[llength $plain_flops] flops without scan: [join [lrange $plain_flops 0 4] ", "]" : "[llength $scan_flops] scan flops, and $spare_flops spare flops off the chains"}]

array set reported {}
set order [open $::env(SCAN_ORDER)]
while {[gets $order line] >= 0} {
  if {[regexp {^\s*(\d+)\s+\d+\s+(\S+)\s*$} $line -> chain name]} {
    lappend reported($chain) [string map {\\ {}} $name]
  }
}
close $order

array set chain_of {}
array set lockup_of {}
set chain_faults {}
set clock_faults {}
set lengths {}
for {set chain 0} {$chain < $chain_total} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set end [$block findBTerm "scan_out\[$chain\]"]
  if {$start eq "NULL" || $end eq "NULL"} {
    lappend chain_faults "chain $chain has no scan_in or scan_out port"
    continue
  }
  set members {}
  set passed {}
  set net [$start getNet]
  set reached ""
  while 1 {
    set loads [chain_loads $net 0]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain forks or stops after [llength $members] flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set reached $object
      break
    }
    if {$kind eq "latch"} {
      if {[info exists lockup_of($object)]} {
        lappend chain_faults "chain $chain meets [$object getName] a second time"
        break
      }
      set lockup_of($object) $chain
      lappend passed [list [llength $members] $object]
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {[info exists chain_of($object)]} {
      lappend chain_faults "chain $chain meets [$object getName] a second time"
      break
    }
    set chain_of($object) $chain
    lappend members $object
    set net [[$object findITerm QN] getNet]
  }
  if {$reached ne "" && $reached ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends on $reached"
  }
  # the layout escapes brackets in names, the order file does not
  set names [lmap inst $members {string map {\\ {}} [$inst getName]}]
  if {![info exists reported($chain)] || $reported($chain) ne $names} {
    lappend chain_faults "chain $chain in the layout ([llength $names] flops) differs from the flow's order"
  }

  # The clock may change only through a lockup latch open while the clock
  # before it is low, and only on the mixed chain, once, from pclk to clk.
  set clocks {}
  set change_at {}
  set index 0
  foreach inst $members {
    set clock [clock_root $inst]
    if {$index == 0 || $clock ne [lindex $clocks end]} {
      if {$index > 0} {
        lappend change_at $index
      }
      lappend clocks $clock
    }
    incr index
  }
  set wanted [expr {$chain == $apb_chain ? [list $apb_chain_clock $core_chain_clock] : [list $core_chain_clock]}]
  if {[llength $members] && $clocks ne $wanted} {
    lappend clock_faults "chain $chain runs on [join $clocks " then "], not [join $wanted " then "]"
  }
  foreach entry $passed {
    lassign $entry position latch
    set name [$latch getName]
    if {$position ni $change_at} {
      lappend clock_faults "chain $chain passes latch $name at flop $position, where its clock does not change"
      continue
    }
    set before [clock_root [lindex $members [expr {$position - 1}]]]
    if {[clock_root $latch] ne $before} {
      lappend clock_faults "lockup latch $name of chain $chain is clocked from [clock_root $latch], not from $before"
    }
    set open_low 0
    foreach pattern $lockup_masters {
      if {[string match $pattern [[$latch getMaster] getName]]} {
        set open_low 1
      }
    }
    if {!$open_low} {
      lappend clock_faults "lockup latch $name of chain $chain ([[$latch getMaster] getName]) is not open while its clock is low"
    }
  }
  set latched [lmap entry $passed {lindex $entry 0}]
  foreach position $change_at {
    if {$position ni $latched} {
      lappend clock_faults "chain $chain changes clock at flop $position without a lockup latch"
    }
  }
  if {$chain == $apb_chain} {
    set handover [expr {[llength $change_at] == 1 && [llength $passed] == 1 ? [lindex $passed 0 1] : "NULL"}]
    set handover_at [lindex $change_at 0]
  }
  if {[llength $members] && [first_stage [lindex $members end]]} {
    lappend chain_faults "chain $chain ends on the synchronizer first stage [[lindex $members end] getName]"
  }
  lappend lengths [llength $members]
}
set unchained 0
foreach inst $scan_flops {
  if {![info exists chain_of($inst)]} {
    incr unchained
  }
}
if {$unchained} {
  lappend chain_faults "$unchained scan flops are on no chain"
}
result scan_chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "$chain_total chains from scan_in to scan_out, as the flow's order lists them"}]

foreach latch $latches {
  if {![info exists lockup_of($latch)]} {
    lappend clock_faults "latch [$latch getName] is on no chain"
  }
}
if {[llength $clock_faults] == 0 && (![info exists handover] || $handover eq "NULL")} {
  lappend clock_faults "chain $apb_chain could not be traced to one clock change through one lockup latch"
}
result scan_clocks [expr {[llength $clock_faults] == 0}] \
  [expr {[llength $clock_faults] ? [join $clock_faults "; "] : "chain $apb_chain runs on $apb_chain_clock for $handover_at flops, then on $core_chain_clock through lockup latch [$handover getName] on $apb_chain_clock ([[$handover getMaster] getName]), the other chains on $core_chain_clock"}]

if {[llength $lengths] == $chain_total} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  result scan_balance [expr {$shortest > 0 && $longest <= (1.0 + $chain_balance) * $shortest}] \
    "chains 0 to [expr {$chain_total - 1}] hold $shortest to $longest flops (limit [expr {round(100 * $chain_balance)}]%)"
} else {
  result scan_balance 0 "only [llength $lengths] of $chain_total chains could be traced"
}

puts "floorplan check: $failures failed"
if {$failures} {
  exit 1
}
