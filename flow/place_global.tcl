source flow/load.tcl
read_db $::env(IN_DB)
source flow/constraints.tcl

# Placement and repair see the scan ports free, so that scan_en gets a buffer
# tree and the shift paths are timed; the reports hold them as the constraints do.
unset_case_analysis [get_ports $place_free_ports]

global_placement -timing_driven -density $place_density -random_seed $place_seed
global_connect

write_db $::env(OUT_DB)
