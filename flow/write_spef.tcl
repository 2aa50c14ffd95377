source flow/settings.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IN_DEF)

proc kit_file {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The extraction takes each via's resistance from the technology, which has
# none, so the kit's layer RC values (kilohms a cut) are set on the cut layers.
set rc_file [kit_file RC_SCRIPT $rc_script]
set rc_channel [open $rc_file]
set rc_text [read $rc_channel]
close $rc_channel
foreach {line via kilohms} [regexp -all -inline -line {^\s*set_layer_rc -via (\S+) -resistance (\S+)} $rc_text] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  puts "cut $via [expr {$kilohms * 1000.0}] ohm"
}

# the kit's rules hold one RC model, which serves every corner
set rules [kit_file RCX_RULES $rcx_rules]
puts "extraction rules $rules"
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $rules
write_spef $::env(OUT_SPEF)
