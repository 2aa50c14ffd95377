source eco/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# every corner from the updated kit's copies, which carry the ban as dont_use
define_corners {*}$corner_names
foreach corner $corner_names {
  set tag [dict get $corner_tags $corner]
  foreach lib $slow_libs {
    set copy $eco_lib_dir/[file tail [string map [list _SS_ _${tag}_] $lib]]
    if {![file exists $copy]} {
      error "the kit update has no copy of [file tail $copy] in $eco_lib_dir"
    }
    read_liberty -corner $corner $copy
  }
}
