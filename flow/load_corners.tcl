source flow/settings.tcl
set_thread_count $thread_count
source $::env(ROUTER_HOOKS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# each corner takes the slow list with its own tag; the memories keep their one view
define_corners {*}$corner_names
foreach corner $corner_names {
  set tag [dict get $corner_tags $corner]
  foreach lib $slow_libs {
    read_liberty -corner $corner [string map [list _SS_ _${tag}_] $lib]
  }
}
