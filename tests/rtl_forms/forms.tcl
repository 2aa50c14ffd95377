set module $::env(RTL_FORMS_MODULE)
set out $::env(RTL_FORMS_OUT)
set cells [list tb/models/ICGx1_ASAP7_75t_R.sv tests/gate_enable/memories.sv]
set others [lsearch -all -inline -not [lsort [glob rtl/lae*.sv]] rtl/$module.sv]

# Internal nets whose value the speed grade changes where it is not used. They are left
# unmatched, and the registers and outputs they feed are still compared.
set unmatched [dict create \
  lae_fetch_current {addr_split addr_down addr_down_back addr_back} \
  lae_fetch_stream {stage_wdata0 stage_wdata1}]

# write data compared only where its memory writes: data, chip enable, write enable
set written [dict create \
  lae_fetch_stream {{stage_wdata0 stage_ce[0] stage_we[0]} {stage_wdata1 stage_ce[1] stage_we[1]}}]

# both forms, flattened
foreach form {base fast} top [list $module ${module}_fast] source [list rtl/$module.sv $::env(RTL_FORMS_FAST)] {
  yosys read_slang --top $top {*}$others $source {*}$cells
  yosys hierarchy -top $top
  yosys proc
  yosys memory
  yosys flatten
  yosys chformal -remove
  yosys async2sync
  yosys opt_clean
  yosys rename $top $form
  yosys design -stash $form
}
yosys design -copy-from base -as base base
yosys design -copy-from fast -as fast fast

# Nets and registers of one name are compared. Each comparison is proved over the logic
# between compared points, so the forms agree from every state the two share.
set blacklist $out/unmatched.txt
set handle [open $blacklist w]
if {[dict exists $unmatched $module]} {
  puts $handle [join [dict get $unmatched $module] \n]
}
close $handle
yosys equiv_make -blacklist $blacklist base fast equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys equiv_status -assert

if {[dict exists $written $module]} {
  foreach check [dict get $written $module] {
    lassign $check data chip_enable write_enable
    yosys sat -seq 1 -set $chip_enable 1 -set $write_enable 1 -prove ${data}_gold ${data}_gate -verify
  }
}
