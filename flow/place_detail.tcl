source flow/load.tcl
read_db $::env(IN_DB)
source flow/constraints.tcl

# Placement and repair see the scan ports free, so that scan_en gets a buffer
# tree and the shift paths are timed; the reports hold them as the constraints do.
unset_case_analysis [get_ports $place_free_ports]

buffer_ports -buffer_cell $port_buffer

# Input ports whose buffer carries their hold: the minimum input delay of 0
# is counted from the register mean, so a fast port buffer left each bit of
# such a port one or two hold cells short. Their buffer is a delay cell,
# kept from later resizing. Where timing-driven placement has already
# buffered a long port net, port buffering leaves that port alone, and the
# placement's buffer is the port's buffer.
set block [ord::get_db_block]
foreach {pattern master_name} $port_hold_buffers {
  set master [[ord::get_db] findMaster $master_name]
  set swapped 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne $port_buffer && ![string match {[BH][UB]*} [[$inst getMaster] getName]]} {
        error "input [$bterm getName] drives [$inst getName] ([[$inst getMaster] getName]), not a port buffer"
      }
      $inst swapMaster $master
      $inst setDoNotTouch 1
      incr swapped
    }
  }
  if {$swapped == 0} {
    error "no input port buffer matches $pattern"
  }
  puts "$swapped port buffers of $pattern are $master_name"
}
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
