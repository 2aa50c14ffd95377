source flow/settings.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(IN_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

# every layer in use closed over the die
write_abstract_lef -bloat_occupied_layers $::env(FULL_LEF)

# The reserved tracks are the obstructions that the power grid step left on
# the layer. Each stays open by the layer's spacing on both sides, so that a
# wire of the top can run on the track past the block's own wires.
set layer [$tech findLayer $reserved_layer]
set spacing [$layer getSpacing]
set channels {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne $reserved_layer} {
    continue
  }
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    error "$reserved_layer obstruction at x [um [$box xMin]] um does not span the die"
  }
  lappend channels [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
}
if {[llength $channels] == 0} {
  error "no reserved $reserved_layer tracks in $::env(IN_DB)"
}

# the layer closed between the open channels
set closed {}
set x [$die xMin]
foreach channel [lsort -integer -index 0 $channels] {
  lassign $channel low high
  if {$low > $x} {
    lappend closed [list $x $low]
  }
  set x [expr {max($x, $high)}]
}
if {$x < [$die xMax]} {
  lappend closed [list $x [$die xMax]]
}

# The closed strips are wider than the layer's wide-metal threshold, and a
# router would keep the wide spacing from them. DESIGNRULEWIDTH holds them to
# the spacing of a plain wire, which the block's own router already kept from
# the reserved tracks.
set obstruction_lines [list "    LAYER $reserved_layer DESIGNRULEWIDTH [um [$layer getWidth]] ;"]
foreach strip $closed {
  lassign $strip low high
  lappend obstruction_lines "     RECT  [um $low] [um [$die yMin]] [um $high] [um [$die yMax]] ;"
}

# the abstract with the reserved layer's obstruction replaced
set file [open $::env(FULL_LEF)]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

set output {}
set in_obstruction 0
set skip 0
set written 0
set obstruction_count 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {!$in_obstruction} {
    if {$words eq "OBS"} {
      set in_obstruction 1
      incr obstruction_count
    }
    lappend output $line
    continue
  }
  if {[lindex $words 0] eq "LAYER"} {
    set skip [expr {[lindex $words 1] eq $reserved_layer}]
    if {$skip && !$written} {
      lappend output {*}$obstruction_lines
      set written 1
    }
  } elseif {$words eq "END"} {
    if {!$written} {
      lappend output {*}$obstruction_lines
      set written 1
    }
    set in_obstruction 0
    set skip 0
  }
  if {!$skip} {
    lappend output $line
  }
}
if {$obstruction_count != 1} {
  error "expected one OBS section in $::env(FULL_LEF), found $obstruction_count"
}

set file [open $::env(OUT_LEF) w]
puts $file [join $output "\n"]
close $file

set file [open $::env(REPORT_DIR)/views_abstract.txt w]
puts $file "reserved_tracks_$reserved_layer [llength $channels]"
puts $file "closed_strips_$reserved_layer [llength $closed]"
puts $file "pins [llength [$block getBTerms]]"
close $file
