set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/lae24"}]

# updated kit, as eco/kit.mk writes it: every Liberty, the layer RC and the
# extraction rules are its copies, and its banned masters are never used
set updated_kit [file normalize $build_dir/eco/kit]
set slow_libs [lmap lib $slow_libs {string cat $updated_kit/lib/ [file tail $lib]}]
set macro_libs [lmap lib $macro_libs {string cat $updated_kit/lib/ [file tail $lib]}]
set rc_script $updated_kit/[file tail $rc_script]
set rcx_rules $updated_kit/rcx/rcx_patterns.rules
set banned_masters {}
if {[file exists $updated_kit/banned.txt]} {
  set banned_file [open $updated_kit/banned.txt]
  foreach line [split [read $banned_file] "\n"] {
    if {[llength $line] == 2 && ![string match #* $line]} {
      lappend banned_masters [lindex $line 0]
    }
  }
  close $banned_file
}
lappend synth_dont_use {*}$banned_masters
lappend layout_dont_use {*}$banned_masters

# outline of the first synthesis on the updated kit (run size24-1): 62,603
# cells, 9,469.7 um2 of cells and 7,744.7 um2 of macros at 52%, 4,128 sites
# by 550 rows
set fp_outline_width 222.912
set fp_outline_height 148.5

# Each read data bit's capture register came 26 ps after the budget's
# reference at the fast corner on the tree's estimate (18 ps in the base),
# and the read data took 879 hold cells, 1.7 a bit. An RVT delay cell as the
# port buffer meets hold on all 512 captures with 14 ps to spare at FF and
# leaves 429 ps of setup at SS (run hold24-1).
set port_hold_buffers {m_axi_rdata* HB3xp67_ASAP7_75t_R}
