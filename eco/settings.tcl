source flow/settings.tcl

# the ECO runs beside other jobs
set thread_count 4

# the kit update, as eco/kit.mk writes it
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set eco_kit [expr {[info exists ::env(ECO_KIT)] ? $::env(ECO_KIT) : "$build_dir/eco/kit"}]
set eco_lib_dir $eco_kit/lib
set eco_rc_script $eco_kit/[file tail $rc_script]
set eco_rules $eco_kit/rcx/rcx_patterns.rules
set eco_banned $eco_kit/banned.txt

# Placement and repair of the replacements. Hold is repaired to zero, not to
# the routed stage's margin, because the ECO mends only what fails: with the
# 10 ps margin the repair padded 2,727 passing ends with 1,542 buffers.
set eco_displacement_max 10
set eco_setup_margin $routed_setup_margin
set eco_hold_margin 0
