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
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${tag}_] $lib]
}

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $rc_script

# The kit's rules hold one RC model, so each corner's parasitics are the same.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $design_top $::env(OUT_LIB)

set file [open $::env(REPORT_DIR)/views_timing_[string tolower $tag].txt w]
puts $file "corner $tag"
puts $file "setup_worst_slack [format %.1f [worst_slack -max]]"
puts $file "hold_worst_slack [format %.1f [worst_slack -min]]"
close $file
