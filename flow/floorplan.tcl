source flow/load.tcl
read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

# cells and macros of the synthesized netlist
set std_area 0.0
set macro_area 0.0
set std_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
    incr std_count
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# The outline was derived at RTL freeze, as the row count near the aspect
# whose width came nearest the utilization, and is fixed since. A netlist
# that moves the utilization by more than the tolerance stops the flow.
set rows [expr {round($fp_outline_height / [um $row_height])}]
set sites [expr {round($fp_outline_width / [um $site_width])}]
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]
set core_area [expr {[um $width] * [um $height]}]
set utilization [expr {($std_area + $macro_area) / $core_area}]
if {abs($utilization - $fp_utilization) > $fp_utilization_tolerance} {
  error "the netlist fills [format %.2f [expr {100 * $utilization}]]% of the frozen outline, beyond [expr {100 * $fp_utilization}]% +- [expr {100 * $fp_utilization_tolerance}] points"
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [um $width] [um $height]] \
  -core_area [list 0 0 [um $width] [um $height]]
source $tracks_script

# macros by master and instance name
set macro_roles {
  coarse fakeram_256x64  *coarse_mem*
  cur    fakeram_256x64  *cur_mem*
  win0   fakeram_256x128 *win_mem0*
  win1   fakeram_256x128 *win_mem1*
  band0  fakeram_256x64  *band_mem0*
  band1  fakeram_256x64  *band_mem1*
  band2  fakeram_256x64  *band_mem2*
  band3  fakeram_256x64  *band_mem3*
  stage0 fakeram7_128x64 *stage_mem0*
  stage1 fakeram7_128x64 *stage_mem1*
}
set assigned {}
foreach {role master_name pattern} $macro_roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $role ($master_name, $pattern) matches [llength $found] instances"
  }
  set macro($role) [lindex $found 0]
  lappend assigned [[lindex $found 0] getName]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $assigned [$inst getName]] < 0} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

foreach role [array names macro] {
  set master [$macro($role) getMaster]
  set size_x($role) [$master getWidth]
  set size_y($role) [$master getHeight]
}

# The window, band and coarse/current columns hang from the north edge, and
# the south band is what remains below them. The memories' pins are on M4,
# so every macro stands on the M4 track grid. Abutting memories put their
# edge pins too close to each other, so a stacked pair is five M4 pitches
# apart (0.24 um, less than a row), and each column ends less than one
# pitch below the edge.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
if {$size_y(band0) % $m4_pitch != 0} {
  error "memory height $size_y(band0) is not a multiple of the M4 pitch $m4_pitch"
}
set stack_pitch [expr {$size_y(band0) + 5 * $m4_pitch}]
set band_top [snap_down [expr {$height - $stack_pitch - $size_y(band0)}] $m4_pitch]
set south_band [um $band_top]
if {$south_band < $fp_south_band_min} {
  error "south band of $south_band um is under $fp_south_band_min um"
}

set place(coarse) [list 0 $band_top MY]
set place(cur) [list 0 [expr {$band_top + $stack_pitch}] MY]
set x_win0 [snap_down [expr {$size_x(coarse) + [dbu $fp_channel_west]}] $site_width]
# the window memories are shorter than a stacked pair, so they hang from
# the edge too, which leaves less than a row above them
set win_bottom [snap_down [expr {$height - $size_y(win0)}] $m4_pitch]
set place(win0) [list $x_win0 $win_bottom MY]

set x_east [snap_down [expr {$width - $size_x(band1)}] $site_width]
set place(band1) [list $x_east $band_top R0]
set place(band3) [list $x_east [expr {$band_top + $stack_pitch}] R0]
set x_band_pair [snap_down [expr {$x_east - [dbu $fp_channel_accumulate] - $size_x(band0)}] $site_width]
set place(band0) [list $x_band_pair $band_top MY]
set place(band2) [list $x_band_pair [expr {$band_top + $stack_pitch}] MY]
set x_win1 [snap_down [expr {$x_band_pair - [dbu $fp_channel_prop] - $size_x(win1)}] $site_width]
set place(win1) [list $x_win1 $win_bottom R0]

set x_stage0 [snap_down [expr {$width - $size_x(stage0)}] $site_width]
set place(stage0) [list $x_stage0 0 R0]
set x_stage1 [snap_down [expr {$x_stage0 - [dbu $fp_channel_stage] - $size_x(stage1)}] $site_width]
set place(stage1) [list $x_stage1 0 MY]

set sad_left [expr {$x_win0 + $size_x(win0)}]
set sad_width [um [expr {$x_win1 - $sad_left}]]
set rows_min [expr {$fp_rows_min + 2 * $fp_macro_halo}]
foreach {name gap} [list \
    "west channel" [um [expr {$x_win0 - $size_x(coarse)}]] \
    "SAD array" $sad_width \
    "propagation channel" [um [expr {$x_band_pair - $x_win1 - $size_x(win1)}]] \
    "accumulator channel" [um [expr {$x_east - $x_band_pair - $size_x(band0)}]] \
    "staging channel" [um [expr {$x_stage0 - $x_stage1 - $size_x(stage1)}]] \
    "rows over the staging memories" [um [expr {$band_top - $size_y(stage0)}]]] {
  if {$gap < $rows_min} {
    error "$name is $gap um wide, under $rows_min um"
  }
  set channel($name) $gap
}

# The column must hold the SAD array's placed area at the placement density.
# The engines are counted by their registers in the netlist.
set engines {}
foreach inst [$block getInsts] {
  if {[regexp {^u_sad\.g_engine\\?\[(\d+)\\?\]} [$inst getName] -> index] && [lsearch -exact $engines $index] < 0} {
    lappend engines $index
  }
}
if {[llength $engines] == 0} {
  error "no engine register (u_sad.g_engine\[*\]) in the netlist"
}
set column_height [expr {[um $height] - $south_band}]
set array_area [expr {$fp_array_fixed_area + [llength $engines] * $fp_array_engine_area}]
set sad_width_min [expr {$array_area / ($place_density * $column_height)}]
if {$sad_width < $sad_width_min} {
  error "SAD column is $sad_width um wide, under the [format %.2f $sad_width_min] um that [llength $engines] engines need"
}

# The engines, the segment and the minimum select are fenced into the foot
# of their column, beside the window memories' read data pins (the lower 37
# um of each memory), as tall as the array's area at the placement density
# needs. The window beat buffer, which writes the memories' data pins above
# them, then takes the column's upper part and cannot push the engines out.
set array_height [expr {$array_area / ($place_density * $sad_width)}]
if {$array_height > $column_height} {
  error "the SAD array needs [format %.2f $array_height] um of its column, which is $column_height um tall"
}
set array_bottom [dbu $south_band]
set array_region [odb::dbRegion_create $block sad_array]
odb::dbBox_create $array_region $sad_left $array_bottom $x_win1 [expr {$array_bottom + [dbu $array_height]}]
set array_group [odb::dbGroup_create $array_region sad_array]

foreach role [array names place] {
  lassign $place($role) x y orient
  place_macro -macro_name [$macro($role) getName] -location [list [um $x] [um $y]] -orientation $orient -exact
  $macro($role) setPlacementStatus FIRM
}

set edge_margin [dbu $pin_edge_margin]
set halo [dbu $fp_macro_halo]
set pin_span(south) [list $edge_margin [expr {$x_stage1 - $halo - $edge_margin}]]
set pin_span(north) [list [expr {$sad_left + $halo + $edge_margin}] [expr {$x_win1 - $halo - $edge_margin}]]

# rows cut around the macro halos; the endcaps are tap cells too, so every
# row piece beside a macro ends in a tap
tapcell -distance $fp_tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $fp_macro_halo -halo_width_y $fp_macro_halo

# The pins on M5 leave no room for the supply vias of the edge rail under
# them, so the row along a pinned edge is blocked there, between its taps,
# and no logic hangs on that rail alone.
set edge_blockage_count 0
foreach edge {south north} {
  set y [expr {$edge eq "south" ? 0 : $height - $row_height}]
  lassign $pin_span($edge) low high
  set low [expr {$low - $halo}]
  set high [expr {$high + $halo}]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] == $y && [$box xMax] > $low && [$box xMin] < $high} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  lappend taken [list $high $high]
  set x $low
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval taken_low taken_high
    if {$taken_low > $x} {
      odb::dbBlockage_create $block $x $y $taken_low [expr {$y + $row_height}]
      incr edge_blockage_count
    }
    set x [expr {max($x, $taken_high)}]
  }
}

set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr tap_count
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# pins by edge, in the order that the floorplan gives
proc expand_port {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> bit]} {
      lappend bits [list $bit $port]
    }
  }
  set ports {}
  foreach pair [lsort -integer -index 0 $bits] {
    lappend ports [lindex $pair 1]
  }
  return $ports
}

proc place_edge {edge groups layer_name low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set tracks [expr {$edge eq "west" ? [$grid getGridY] : [$grid getGridX]}]
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set ports {}
  set starts {}
  foreach group $groups {
    lappend starts [llength $ports]
    foreach name $group {
      set expanded [expand_port $name]
      if {[llength $expanded] == 0} {
        error "pin plan names $name, which is no port"
      }
      lappend ports {*}$expanded
    }
  }
  set gap [dbu $::pin_group_gap]
  set span [expr {$high - $low - ([llength $groups] - 1) * $gap}]
  set steps [expr {$span / (([llength $ports] - 1) * $track_pitch)}]
  if {$steps < 2} {
    error "$edge edge holds [llength $ports] pins in [um $span] um"
  }
  set pitch [expr {$steps * $track_pitch}]
  set used [expr {([llength $ports] - 1) * $pitch + ([llength $groups] - 1) * $gap}]
  set position [expr {$low + ($high - $low - $used) / 2}]
  set order {}
  set index 0
  foreach port $ports {
    if {$index > 0 && [lsearch -exact $starts $index] >= 0} {
      incr position $gap
    }
    set track [lindex $tracks 0]
    foreach t $tracks {
      if {$t >= $position} {
        set track $t
        break
      }
    }
    switch $edge {
      south {set location [list [um $track] 0]}
      north {set location [list [um $track] [um $::height]]}
      west {set location [list 0 [um $track]]}
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    lappend order [list $edge [incr index] $port $layer_name]
    incr position $pitch
  }
  return $order
}

set pin_order {}
lappend pin_order {*}[place_edge south $pins_south $pin_layer_vertical {*}$pin_span(south)]
lappend pin_order {*}[place_edge west $pins_west $pin_layer_horizontal \
  $edge_margin [expr {$band_top - $halo - $edge_margin}]]
lappend pin_order {*}[place_edge north $pins_north $pin_layer_vertical {*}$pin_span(north)]

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

# reports
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set file [open $report_dir/pin_order.txt w]
puts $file "# edge index port layer x_um y_um, west to east and south to north (generated by flow/floorplan.tcl)"
foreach line $pin_order {
  set box [[lindex [[$block findBTerm [lindex $line 2]] getBPins] 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $file "[join $line " "] $x $y"
}
close $file

set file [open $report_dir/floorplan.txt w]
puts $file "# generated by flow/floorplan.tcl from the synthesized netlist"
puts $file "utilization_target $fp_utilization"
puts $file "die_um 0 0 [um $width] [um $height]"
puts $file "core_um 0 0 [um $width] [um $height]"
puts $file "aspect [format %.4f [expr {double($width) / $height}]]"
puts $file "std_cells $std_count"
puts $file "std_cell_area_um2 [format %.3f $std_area]"
puts $file "macro_area_um2 [format %.3f $macro_area]"
puts $file "core_area_um2 [format %.3f $core_area]"
puts $file "utilization [format %.5f $utilization]"
puts $file "south_band_um [format %.3f $south_band]"
puts $file "engines [llength $engines]"
puts $file "array_area_estimate_um2 [format %.1f $array_area]"
puts $file "sad_column_um [format %.3f $sad_width] needed [format %.3f $sad_width_min]"
puts $file "sad_array_fence_um [format %.3f $sad_width] x [format %.3f $array_height] from y $south_band"
foreach name [lsort [array names channel]] {
  puts $file "channel \"$name\" [format %.3f $channel($name)]"
}
foreach role [lsort [array names macro]] {
  set inst $macro($role)
  lassign [$inst getLocation] x y
  puts $file "macro $role [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]"
}
puts $file "taps $tap_count"
puts $file "edge_blockages $edge_blockage_count"
close $file
puts "floorplan [um $width] x [um $height] um, utilization [format %.2f [expr {100 * $utilization}]]%, south band $south_band um"

write_db $::env(OUT_DB)
