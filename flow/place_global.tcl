source flow/load.tcl
read_db $::env(IN_DB)
source flow/constraints.tcl

# Placement and repair see the scan ports free, so that scan_en gets a buffer
# tree and the shift paths are timed; the reports hold them as the constraints do.
unset_case_analysis [get_ports $place_free_ports]

# the SAD array's cells join the fence of the floorplan, after scan insertion
set block [ord::get_db_block]
set array_group [$block findGroup sad_array]
if {$array_group eq "NULL"} {
  error "no group sad_array from the floorplan"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE" && ([string match u_sad.g_engine* $name]
      || [string match u_sad.segment* $name] || [string match u_sad.u_select.* $name])} {
    $array_group addInst $inst
  }
}
puts "SAD array fence: [llength [$array_group getInsts]] cells"
if {[llength [$array_group getInsts]] == 0} {
  error "no SAD array cell in the fence"
}

global_placement -timing_driven -density $place_density -random_seed $place_seed
global_connect

write_db $::env(OUT_DB)
