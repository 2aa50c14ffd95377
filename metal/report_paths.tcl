source eco/load_corners.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
set rc_script $eco_rc_script
source flow/constraints.tcl
read_spef $::env(IN_SPEF)
set block [ord::get_db_block]

# the input pins of the nets that the change connected
set pins {}
set file [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the database"
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
close $file

set file [open $::env(OUT_REPORT) w]
puts $file "# worst slack in ps of the paths through the changed nets, mode $::env(MODE)"
foreach corner $corner_names {
  foreach {delay kind} {max setup min hold} {
    set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $file "${kind}_slack_$corner none"
      continue
    }
    set path [lindex $paths 0]
    puts $file [format "%s_slack_%s %.1f %s" $kind $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $file
