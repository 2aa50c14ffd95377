source flow/load.tcl
read_db $::env(IN_DB)
source flow/constraints.tcl

# Placement and repair see the scan ports free, so that scan_en gets a buffer
# tree and the shift paths are timed; the reports hold them as the constraints do.
unset_case_analysis [get_ports $place_free_ports]

# The SAD array's fence comes from the floorplan. Scan insertion replaces the
# flops, so every cell of the array joins the fence's group here.
set block [ord::get_db_block]
set array_group [$block findGroup sad_array]
if {$array_group eq "NULL"} {
  error "no group sad_array from the floorplan"
}
set joined 0
foreach inst [$block getInsts] {
  if {[string match u_sad.* [$inst getName]] && [[$inst getMaster] getType] eq "CORE" && [$inst getGroup] eq "NULL"} {
    $array_group addInst $inst
    incr joined
  }
}
puts "SAD array fence: $joined cells joined, [llength [$array_group getInsts]] in all"

global_placement -timing_driven -density $place_density -random_seed $place_seed
global_connect

write_db $::env(OUT_DB)
