source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# signal pins by the die edge that each touches
set edge_names {south west north east}
foreach edge $edge_names {
  set pins($edge) {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin $name has [llength $bpins] placements"
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] eq "NONE"} {
    error "pin $name is not placed"
  }
  set layers [lsort -unique [lmap box [$bpin getBoxes] {[$box getTechLayer] getName}]]
  if {[llength $layers] != 1} {
    error "pin $name has shapes on [join $layers {, }]"
  }
  set box [$bpin getBBox]
  set edges {}
  if {[$box yMin] <= [$die yMin]} {
    lappend edges south
  }
  if {[$box xMin] <= [$die xMin]} {
    lappend edges west
  }
  if {[$box yMax] >= [$die yMax]} {
    lappend edges north
  }
  if {[$box xMax] >= [$die xMax]} {
    lappend edges east
  }
  if {[llength $edges] != 1} {
    error "pin $name at [um [$box xMin]] [um [$box yMin]] um touches [llength $edges] die edges"
  }
  set edge [lindex $edges 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set along [expr {$edge in {south north} ? $x : $y}]
  lappend pins($edge) [list $along $name [lindex $layers 0] $x $y]
}

# west to east and south to north along each edge
set file [open $::env(OUT_CSV) w]
puts $file "pin,edge,layer,order,x_um,y_um"
set counts {}
foreach edge $edge_names {
  set order 0
  set last ""
  foreach pin [lsort -integer -index 0 $pins($edge)] {
    lassign $pin along name layer x y
    if {$along eq $last} {
      error "two pins on the $edge edge share the position [um $along] um"
    }
    set last $along
    puts $file "$name,$edge,$layer,[incr order],[um $x],[um $y]"
  }
  lappend counts "$edge $order"
}
close $file
puts "pin order: [join $counts {, }]"
