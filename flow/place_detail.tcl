source flow/load.tcl
read_db $::env(IN_DB)
source flow/constraints.tcl

# Placement and repair see the scan ports free, so that scan_en gets a buffer
# tree and the shift paths are timed; the reports hold them as the constraints do.
unset_case_analysis [get_ports $place_free_ports]

buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
global_connect

detailed_placement
improve_placement
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# the netlist for the equivalence check leaves out the taps, which have no function
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(OUT_VERILOG)
