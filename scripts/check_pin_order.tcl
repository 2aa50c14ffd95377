# PIN_VIEWS="A.csv B.csv" PIN_REPORT=... openroad -exit -no_init scripts/check_pin_order.tcl
# PIN_REPORT may be left out, and PIN_SETTINGS can name a file in place of flow/settings.tcl.

set settings_file flow/settings.tcl
if {[info exists ::env(PIN_SETTINGS)] && $::env(PIN_SETTINGS) ne ""} {
  set settings_file $::env(PIN_SETTINGS)
}
source $settings_file

set failures 0
proc result {name ok detail} {
  if {$ok} {
    puts "pass $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc fail_inputs {detail} {
  puts "FAIL inputs: $detail"
  puts "pin order check: 1 failed"
  exit 1
}

proc first_lines {items} {
  set shown [join [lrange $items 0 2] "; "]
  if {[llength $items] > 3} {
    append shown "; and [expr {[llength $items] - 3}] more"
  }
  return $shown
}

# rows of pin edge layer order x y
proc read_view {path} {
  if {![file readable $path]} {
    fail_inputs "$path is not readable"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if {[lindex $lines 0] ne "pin,edge,layer,order,x_um,y_um"} {
    fail_inputs "$path does not start with the pin order header"
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ","]
    if {[llength $fields] != 6 || ![string is integer -strict [lindex $fields 3]]
        || ![string is double -strict [lindex $fields 4]] || ![string is double -strict [lindex $fields 5]]} {
      fail_inputs "$path has a malformed row: $line"
    }
    lappend rows $fields
  }
  if {[llength $rows] == 0} {
    fail_inputs "$path lists no pins"
  }
  return $rows
}

proc read_report {path} {
  if {![file readable $path]} {
    fail_inputs "$path is not readable"
  }
  set file [open $path]
  set rows {}
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] != 6} {
      fail_inputs "$path has a malformed line: $line"
    }
    lassign $words edge order pin layer x y
    lappend rows [list $pin $edge $layer $order $x $y]
  }
  close $file
  if {[llength $rows] == 0} {
    fail_inputs "$path lists no pins"
  }
  return $rows
}

# a group name stands for the port itself or for its bits in index order,
# as the floorplan expands it
proc expand {name pins} {
  if {[lsearch -exact $pins $name] >= 0} {
    return [list $name]
  }
  set bits {}
  foreach pin $pins {
    if {[string first "$name\[" $pin] == 0 && [regexp {\[(\d+)\]$} $pin -> bit]} {
      lappend bits [list $bit $pin]
    }
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

proc same_row {a b} {
  foreach index {0 1 2 3} {
    if {[lindex $a $index] ne [lindex $b $index]} {
      return 0
    }
  }
  foreach index {4 5} {
    if {abs([lindex $a $index] - [lindex $b $index]) > 1e-4} {
      return 0
    }
  }
  return 1
}

proc compare_rows {rows reference} {
  set differences {}
  set count [expr {max([llength $rows], [llength $reference])}]
  for {set index 0} {$index < $count} {incr index} {
    set row [lindex $rows $index]
    set expected [lindex $reference $index]
    if {$row eq ""} {
      lappend differences "missing [join $expected { }]"
    } elseif {$expected eq ""} {
      lappend differences "extra [join $row { }]"
    } elseif {![same_row $row $expected]} {
      lappend differences "[join $row { }] against [join $expected { }]"
    }
  }
  return $differences
}

if {![info exists ::env(PIN_VIEWS)] || [llength $::env(PIN_VIEWS)] == 0} {
  fail_inputs "PIN_VIEWS names no view"
}
set views $::env(PIN_VIEWS)
foreach view $views {
  set rows_of($view) [read_view $view]
}

# the groups of the settings, edge by edge
set plan {south pins_south pin_layer_vertical west pins_west pin_layer_horizontal north pins_north pin_layer_vertical}
foreach view $views {
  set pins [lmap row $rows_of($view) {lindex $row 0}]
  set differences {}
  set planned {}
  foreach {edge groups layer_setting} $plan {
    set expected {}
    foreach group [set $groups] {
      foreach name $group {
        set expanded [expand $name $pins]
        if {[llength $expanded] == 0} {
          lappend differences "$groups names $name, which is no pin of the view"
        }
        lappend expected {*}$expanded
      }
    }
    lappend planned {*}$expected
    set found [lmap row $rows_of($view) {
      if {[lindex $row 1] ne $edge} continue
      list [lindex $row 3] [lindex $row 0] [lindex $row 2]
    }]
    set found [lsort -integer -index 0 $found]
    set layer [set $layer_setting]
    set count [expr {max([llength $found], [llength $expected])}]
    for {set index 0} {$index < $count} {incr index} {
      set want [lindex $expected $index]
      lassign [lindex $found $index] order pin pin_layer
      if {$order ne "" && $order != $index + 1} {
        lappend differences "$edge orders run [join [lrange [lmap item $found {lindex $item 0}] 0 5] { }] instead of 1 up"
        break
      }
      if {$pin ne $want} {
        lappend differences "$edge [expr {$index + 1}] is [expr {$pin eq "" ? "empty" : $pin}], the settings put [expr {$want eq "" ? "no pin" : $want}] there"
      } elseif {$pin_layer ne $layer} {
        lappend differences "$edge [expr {$index + 1}] $pin is on $pin_layer, not $layer"
      }
    }
  }
  foreach row $rows_of($view) {
    if {[lsearch -exact $planned [lindex $row 0]] < 0} {
      lappend differences "[lindex $row 0] on the [lindex $row 1] edge is in no group"
    }
  }
  result groups [expr {[llength $differences] == 0}] \
    "$view, [llength $rows_of($view)] pins against the groups of $settings_file[expr {[llength $differences] ? ": [first_lines $differences]" : ""}]"
}

# the order and positions that the floorplan reported
if {[info exists ::env(PIN_REPORT)] && $::env(PIN_REPORT) ne ""} {
  set report [read_report $::env(PIN_REPORT)]
  foreach view $views {
    set differences [compare_rows $rows_of($view) $report]
    result report [expr {[llength $differences] == 0}] \
      "$view matches $::env(PIN_REPORT) in [expr {[llength $report] - [llength $differences]}] of [llength $report] rows[expr {[llength $differences] ? ": [first_lines $differences]" : ""}]"
  }
}

# every database keeps the first one's pins
set first [lindex $views 0]
foreach view [lrange $views 1 end] {
  set differences [compare_rows $rows_of($view) $rows_of($first)]
  result views [expr {[llength $differences] == 0}] \
    "$view matches $first in [expr {[llength $rows_of($first)] - [llength $differences]}] of [llength $rows_of($first)] rows[expr {[llength $differences] ? ": [first_lines $differences]" : ""}]"
}

puts "pin order check: $failures failed"
if {$failures} {
  exit 1
}
