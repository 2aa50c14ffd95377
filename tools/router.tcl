# Commands of this router that OpenROAD does not have, behind the project's
# own names. flow/load.tcl and flow/load_corners.tcl source this file from
# ROUTER_HOOKS, which tools.mk sets.

# effort of the timing repairs that follow
proc repair_effort_level {level} {
  set_effort $level
}

# setup and hold repair on extracted wires, rerouting what it changes
proc repair_on_extracted_wires {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# opens and shorts of the routed wires
proc check_routed_wiring {} {
  check_wiring
}

# parasitics for the timing reports from the extraction rules
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# setup repair of the paths that miss alone, changing few cells
proc repair_setup_failing_paths {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -few_cells
}
