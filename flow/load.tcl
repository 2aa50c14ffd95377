source flow/settings.tcl
set_thread_count $thread_count
source $::env(ROUTER_HOOKS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
