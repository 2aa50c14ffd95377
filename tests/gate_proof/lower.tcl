set reference $::env(GATE_PROOF_REFERENCE)
set netlist $::env(GATE_PROOF_NETLIST)

# The reference instantiates word cells by escaped names (\$dff), which the reader
# takes for user modules. They are turned back into internal cells by type.
set handle [open $reference]
set text [read $handle]
close $handle
set types [lsort -unique [lmap type [regexp -all -inline {\n\s*\\\$[a-z_]+ } $text] {string trim $type}]]

yosys read_verilog -sv $reference
foreach liberty $::env(GATE_PROOF_LIBERTY) {
  yosys read_liberty -lib $liberty
}
foreach type $types {
  yosys chtype -map $type [string range $type 1 end]
}
yosys hierarchy -check -top lae
yosys check -assert

# one-bit gates and flops
yosys techmap

# A value that the RTL leaves open (x) is read as 0, the same in both forms, because
# the equivalence check refuses an x on a gate pin.
yosys setundef -zero

# every flop of the reference stays, so that the check pairs them all
yosys setattr -set keep 1 {t:$_DFF_*}
yosys opt_clean
yosys tee -q -o $::env(GATE_PROOF_FLOPS) select -list {t:$_DFF_*}
yosys write_verilog -noattr -noexpr $netlist
