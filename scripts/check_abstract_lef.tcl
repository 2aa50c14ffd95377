# ABSTRACT_LEF=... FINAL_DEF=... openroad -exit -no_init scripts/check_abstract_lef.tcl
# FINAL_DEF is the routed layout that the abstract was written from.

source flow/settings.tcl

set failures 0
proc result {name ok detail} {
  if {$ok} {
    puts "pass $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

foreach name {ABSTRACT_LEF FINAL_DEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL inputs: $name is not set or not readable"
    exit 1
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FINAL_DEF)
read_lef $::env(ABSTRACT_LEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set layer [$tech findLayer $reserved_layer]
if {[$layer getDirection] ne "VERTICAL"} {
  puts "FAIL inputs: the check expects $reserved_layer to run vertically"
  exit 1
}
set master NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design_top]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq "NULL"} {
  puts "FAIL inputs: $::env(ABSTRACT_LEF) has no macro $design_top"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
set die [$block getDieArea]
if {$width != [$die dx] || $height != [$die dy]} {
  puts "FAIL inputs: the abstract is [um $width] x [um $height] um, the layout [um [$die dx]] x [um [$die dy]] um"
  exit 1
}

# obstructions and pin shapes on the reserved layer
set obstructions {}
set area 0.0
set wide {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne $layer} {
    continue
  }
  lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set area [expr {$area + double([$box getDX]) * [$box getDY]}]
  set rule_width [$box getDesignRuleWidth]
  if {$rule_width <= 0} {
    set rule_width [expr {min([$box getDX], [$box getDY])}]
  }
  if {$rule_width > [$layer getWidth]} {
    lappend wide "[um [$box xMin]] to [um [$box xMax]] um counts as [um $rule_width] um wide"
  }
}
set obstructions [lsort -integer -index 0 $obstructions]
set pin_shapes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $layer} {
        lappend pin_shapes [list [$mterm getName] [$box xMin] [$box xMax]]
      }
    }
  }
}

result obstruction [expr {[llength $obstructions] > 0}] \
  "[llength $obstructions] $reserved_layer obstruction shapes cover [format %.1f [expr {100.0 * $area / ($width * $height)}]]% of the block"

set outside 0
foreach rect $obstructions {
  lassign $rect x0 y0 x1 y1
  if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
    incr outside
  }
}
result outline [expr {$outside == 0}] "$outside $reserved_layer obstruction shapes reach outside the block"

# A wire of the top on a reserved track needs the track's width and the
# layer's spacing on both sides free of obstruction.
set tracks [[$block findTrackGrid $layer] getGridX]
set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set channels {}
set index 0
foreach x $tracks {
  if {$index % $reserved_every == $reserved_first} {
    lappend channels [list [expr {$x - $reach}] [expr {$x + $reach}] $x]
  }
  incr index
}
set lows [lmap channel $channels {lindex $channel 0}]

proc channels_hit {low high} {
  set hits {}
  set at [lsearch -bisect -integer $::lows [expr {$high - 1}]]
  while {$at >= 0 && [lindex $::channels $at 1] > $low} {
    lappend hits [lindex $::channels $at 2]
    incr at -1
  }
  return $hits
}

set blocked {}
foreach rect $obstructions {
  lassign $rect x0 y0 x1 y1
  foreach x [channels_hit $x0 $x1] {
    dict set blocked $x "obstruction [um $x0] to [um $x1] um"
  }
}
foreach shape $pin_shapes {
  lassign $shape name x0 x1
  foreach x [channels_hit $x0 $x1] {
    dict set blocked $x "pin $name at [um $x0] um"
  }
}
set examples [lmap x [lrange [lsort -integer [dict keys $blocked]] 0 2] {
  format "track %s um (%s)" [um $x] [dict get $blocked $x]
}]
result open_tracks [expr {[llength $channels] > 0 && [dict size $blocked] == 0}] \
  "[dict size $blocked] of [llength $channels] reserved $reserved_layer tracks (one in $reserved_every of [llength $tracks]) blocked within [um $reach] um of the track[expr {[llength $examples] ? ": [join $examples {, }]" : ""}]"

result rule_width [expr {[llength $wide] == 0}] \
  "[llength $wide] $reserved_layer obstruction shapes count wider than a [um [$layer getWidth]] um wire for spacing[expr {[llength $wide] ? ": [join [lrange $wide 0 2] {, }]" : ""}]"

# every shape of the routed layout on the layer lies in one obstruction shape
set starts [lmap rect $obstructions {lindex $rect 0}]
set shape_count 0
set open_shapes {}
proc covered {x0 y0 x1 y1} {
  set at [lsearch -bisect -integer $::starts $x0]
  if {$at < 0} {
    return 0
  }
  lassign [lindex $::obstructions $at] ox0 oy0 ox1 oy1
  return [expr {$x1 <= $ox1 && $y0 >= $oy0 && $y1 <= $oy1}]
}
proc judge {net x0 y0 x1 y1} {
  incr ::shape_count
  if {![covered $x0 $y0 $x1 $y1]} {
    lappend ::open_shapes "$net at [um $x0] [um $y0] um"
  }
}
proc judge_via {net via origin_x origin_y} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::layer} {
      judge $net [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
        [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]
    }
  }
}

set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] origin_x origin_y
          judge_via $name $via $origin_x $origin_y
        } elseif {[$shape getTechLayer] eq $layer} {
          judge $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] origin_x origin_y
        judge_via $name $via $origin_x $origin_y
      } elseif {[$box getTechLayer] eq $layer} {
        judge $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
result closed_metal [expr {$shape_count > 0 && [llength $open_shapes] == 0}] \
  "[llength $open_shapes] of $shape_count $reserved_layer shapes of the layout lie outside the obstruction[expr {[llength $open_shapes] ? ": [join [lrange $open_shapes 0 2] {, }]" : ""}]"

puts "abstract check: $failures failed"
if {$failures} {
  exit 1
}
