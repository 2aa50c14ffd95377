source flow/settings.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# one corner's libraries a session, so that no arc of a model mixes corners
set tag [string toupper $::env(CORNER_TAG)]
if {$tag ni [dict values $corner_tags]} {
  error "corner tag $tag is none of [dict values $corner_tags]"
}

# LIB_DIR names an updated kit's copies of the cell libraries (compressed or
# not) in place of the installed ones. The memories keep their installed
# views, which no kit update has touched.
set lib_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : ""}]
foreach lib $slow_libs {
  set lib [string map [list _SS_ _${tag}_] $lib]
  set tail [file tail $lib]
  set plain [regsub {\.gz$} $tail ""]
  if {$lib_dir eq "" || $lib in $macro_libs} {
    set path $lib
  } elseif {[file readable $lib_dir/$tail]} {
    set path $lib_dir/$tail
  } elseif {[file readable $lib_dir/$plain]} {
    set path $lib_dir/$plain
  } else {
    error "no copy of $tail in $lib_dir"
  }
  puts "liberty $path"
  read_liberty $path
}

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# parasitics of the final DEF, extracted as sign-off extracts them
read_spef $::env(IN_SPEF)

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $design_top $::env(OUT_LIB)

set file [open $::env(REPORT_DIR)/views_timing_[string tolower $tag].txt w]
puts $file "corner $tag"
puts $file "setup_worst_slack [format %.1f [worst_slack -max]]"
puts $file "hold_worst_slack [format %.1f [worst_slack -min]]"
close $file
