set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$::env(PRODUCT)"}]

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
