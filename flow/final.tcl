source flow/load.tcl
read_db $::env(IN_DB)

# the netlist without fill, decap and taps, and one with them and the
# supplies for layout checks
set physical_cells [get_lib_cells {FILLER* DECAP* TAPCELL*}]
write_verilog -remove_cells $physical_cells $::env(OUT_VERILOG)
write_verilog -include_pwr_gnd $::env(OUT_VERILOG_PG)
