source flow/load.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 to M7, mesh on M8 and M9 with the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
foreach {layer setting} [list M5 $grid_m5 M6 $grid_m6 M8 $grid_m8 M9 $grid_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $setting width] \
    -spacing [dict get $setting spacing] -pitch [dict get $setting pitch] \
    -offset [dict get $setting offset]
}

# M7 straps are single tracks on the two free tracks between reserved ones;
# the offset places the centre of the first strap. They run from edge to
# edge, because a strap that ends at the lowest M8 strap leaves its last
# V7 cut without the M7 end enclosure.
set layer [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set strap_width [$layer getWidth]
set first_free [expr {($reserved_first + 1) % $reserved_every + 10 * $reserved_every}]
add_pdn_stripe -grid core -layer $reserved_layer -width [ord::dbu_to_microns $strap_width] \
  -spacing [ord::dbu_to_microns [expr {$track_pitch - $strap_width}]] \
  -pitch [ord::dbu_to_microns [expr {$grid_m7_pitch_tracks * $track_pitch}]] \
  -offset [ord::dbu_to_microns [lindex $tracks $first_free]] -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $grid_cut_pitch_m6_m7 $grid_cut_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $grid_cut_pitch_m8_m9 $grid_cut_pitch_m8_m9]

# macros take denser M5 and M6 straps over their M4 pins
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $fp_macro_halo $fp_macro_halo $fp_macro_halo $fp_macro_halo]
foreach {layer setting} [list M5 $grid_macro_m5 M6 $grid_macro_m6] {
  add_pdn_stripe -grid macros -layer $layer -width [dict get $setting width] \
    -spacing [dict get $setting spacing] -pitch [dict get $setting pitch] \
    -offset [dict get $setting offset]
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch [list $grid_cut_pitch_m6_m7 $grid_cut_pitch_m6_m7]

pdngen

# One in three M7 tracks is kept free for the frame-store buses of the top.
# The obstructions go in after the grid, whose straps sit on the free tracks
# beside them at the least spacing, which the grid generator would refuse.
set layer [$tech findLayer $reserved_layer]
set half_width [expr {[$layer getWidth] / 2}]
set height [[$block getDieArea] yMax]
set reserved_boxes {}
set index 0
foreach x $tracks {
  if {$index % $reserved_every == $reserved_first} {
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $height
    lappend reserved_boxes [list [expr {$x - $half_width}] [expr {$x + $half_width}]]
  }
  incr index
}

set m7_straps 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $reserved_layer} {
        continue
      }
      incr m7_straps
      foreach pair $reserved_boxes {
        lassign $pair low high
        if {$low < [$box xMax] && $high > [$box xMin]} {
          error "$net_name on $reserved_layer at [ord::dbu_to_microns [$box xMin]] um covers a reserved track"
        }
      }
    }
  }
}

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set file [open $report_dir/power_grid.txt w]
puts $file "reserved_tracks $reserved_layer [llength $reserved_boxes] of [llength $tracks]"
puts $file "supply_straps $reserved_layer $m7_straps"
close $file

write_db $::env(OUT_DB)
