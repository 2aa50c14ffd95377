set module_file [lindex $argv 0]
set mapped_file [lindex $argv 1]
set masters [lrange $argv 2 end]
source flow/settings.tcl

read_liberty {*}$slow_libs
set_dont_use *
unset_dont_use $masters

# a constant comes out as a tie cell, which the patch replaces by a spare cluster's tie net
unset_dont_use [lindex $tie_low 0]
set_tie_cells -low $tie_low
set_port_buffer -none

read_rtl -top metal_patch $module_file
read_sdc metal/patch.sdc
synthesize -effort high
write_netlist $mapped_file
