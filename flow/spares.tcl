source flow/load.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# cluster contents, widest first, dealt into rows of about equal width
set members {}
foreach {kind master_name count} $spare_kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name is not in the libraries"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list ${kind}_$index $master [$master getWidth]]
  }
}
set tie_master [$db findMaster $spare_tie_master]
lappend members [list tie $tie_master [$tie_master getWidth]]
set members [lsort -integer -decreasing -index 2 $members]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {$spare_gap_sites * $site_width}]
set row_members {}
set row_widths {}
for {set row 0} {$row < $spare_rows} {incr row} {
  lappend row_members {}
  lappend row_widths 0
}
foreach member $members {
  set narrowest 0
  for {set row 1} {$row < $spare_rows} {incr row} {
    if {[lindex $row_widths $row] < [lindex $row_widths $narrowest]} {
      set narrowest $row
    }
  }
  lset row_members $narrowest [concat [lindex $row_members $narrowest] [list $member]]
  lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + [lindex $member 2] + $gap}]
}
set cluster_width 0
foreach width $row_widths {
  set cluster_width [expr {max($cluster_width, $width)}]
}

# rows by height, and what is already fixed in each
set rows_at {}
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows_at]]

set taken {}
proc take {x_low x_high y_low y_high} {
  foreach y $::row_ys {
    if {$y >= $y_high} {
      break
    }
    if {$y + $::row_height > $y_low} {
      dict lappend ::taken $y [list $x_low $x_high]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    continue
  }
  set box [$inst getBBox]
  take [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}

# a cluster fits where each of its rows lies inside one row segment and
# clear of taps, memories and other clusters
proc fits {x y} {
  set index [lsearch -exact -integer $::row_ys $y]
  if {$index < 0 || $index + $::spare_rows > [llength $::row_ys]} {
    return 0
  }
  for {set row 0} {$row < $::spare_rows} {incr row} {
    set row_y [lindex $::row_ys [expr {$index + $row}]]
    if {$row_y != $y + $row * $::row_height} {
      return 0
    }
    set x_high [expr {$x + [lindex $::row_widths $row]}]
    set inside 0
    foreach segment [dict get $::rows_at $row_y] {
      lassign $segment low high
      if {$x >= $low && $x_high <= $high} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $::taken $row_y]} {
      foreach span [dict get $::taken $row_y] {
        lassign $span low high
        if {$low < $x_high + $::site_width && $high > $x - $::site_width} {
          return 0
        }
      }
    }
  }
  return 1
}

# candidate offsets from an anchor, nearest first
set step [expr {5 * $site_width}]
set reach_x [expr {int(ceil($spare_search_um * $dbu / $step))}]
set reach_y [expr {int(ceil($spare_search_um * $dbu / $row_height))}]
set offsets {}
for {set i -$reach_x} {$i <= $reach_x} {incr i} {
  for {set j -$reach_y} {$j <= $reach_y} {incr j} {
    lappend offsets [list [expr {abs($i * $step) + abs($j * $row_height)}] $i $j]
  }
}
set offsets [lsort -integer -index 0 $offsets]

# checkerboard anchors over the core, centred on it
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
set lines [expr {([$core yMax] - [$core yMin]) / $pitch}]
set x_origin [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - $columns * $pitch) / 2}]
set y_origin [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - $lines * $pitch) / 2}]
set cluster_height [expr {$spare_rows * $row_height}]

set tie_low_pin [lindex $spare_tie_pin 0]
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set report [open $::env(REPORT_DIR)/spares.txt w]
puts $report "cluster anchor_x anchor_y x y moved_um"
set cluster 0
set moved_total 0.0
set moved_worst 0.0
for {set i 0} {$i <= $columns} {incr i} {
  for {set j 0} {$j <= $lines} {incr j} {
    if {($i + $j) % 2} {
      continue
    }
    set anchor_x [expr {$x_origin + $i * $pitch}]
    set anchor_y [expr {$y_origin + $j * $pitch}]
    set corner_x [expr {$anchor_x - $cluster_width / 2}]
    set corner_x [expr {[$core xMin] + (($corner_x - [$core xMin]) / $site_width) * $site_width}]
    set corner_y [expr {$anchor_y - $cluster_height / 2}]
    set corner_y [expr {[$core yMin] + (($corner_y - [$core yMin]) / $row_height) * $row_height}]
    set found {}
    foreach offset $offsets {
      lassign $offset distance di dj
      set x [expr {$corner_x + $di * $step}]
      set y [expr {$corner_y + $dj * $row_height}]
      if {[fits $x $y]} {
        set found [list $x $y $distance]
        break
      }
    }
    if {$found eq {}} {
      error "no place for spare cluster $cluster within $spare_search_um um of ([um $anchor_x], [um $anchor_y])"
    }
    lassign $found x y distance

    # cells, tie net and connections
    set tie_net [odb::dbNet_create $block ${spare_prefix}_${cluster}_tie_lo]
    $tie_net setSigType SIGNAL
    for {set row 0} {$row < $spare_rows} {incr row} {
      set row_y [expr {$y + $row * $row_height}]
      set orient [lindex [lindex [dict get $rows_at $row_y] 0] 2]
      set cell_x $x
      foreach member [lindex $row_members $row] {
        lassign $member name master width
        set inst [odb::dbInst_create $block $master ${spare_prefix}_${cluster}_$name]
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        if {$name eq "tie"} {
          [$inst findITerm $tie_low_pin] connect $tie_net
        } else {
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
              continue
            }
            if {[$mterm getName] eq $spare_clock_pin} {
              $iterm connect $clock_net
            } else {
              $iterm connect $tie_net
            }
          }
        }
        # the tree builder must still reach the flops, so they are held only after it
        if {![string match flop_* $name]} {
          $inst setDoNotTouch 1
        }
        set cell_x [expr {$cell_x + $width + $gap}]
      }
      take $x $cell_x $row_y [expr {$row_y + $row_height}]
    }
    $tie_net setDoNotTouch 1
    set moved [um $distance]
    set moved_total [expr {$moved_total + $moved}]
    set moved_worst [expr {max($moved_worst, $moved)}]
    puts $report [format "%d %.3f %.3f %.3f %.3f %.3f" $cluster [um $anchor_x] [um $anchor_y] [um $x] [um $y] $moved]
    incr cluster
  }
}
close $report
global_connect

set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "spare clusters %d, cluster %.3f x %.3f um, area %.2f um2, anchors moved %.2f um at most" \
  $cluster [um $cluster_width] [um $cluster_height] $spare_area $moved_worst]

write_db $::env(OUT_DB)
