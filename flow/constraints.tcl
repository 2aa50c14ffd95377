read_sdc $::env(SDC_FILE)
source $rc_script
set_dont_use $layout_dont_use
unset_dont_use [get_lib_cells $hold_delay_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers

# nets kept for changes on metal layers
set keep_nets [get_nets -quiet $spare_keep_nets]
if {[llength $keep_nets] == 0} {
  error "no net matches spare_keep_nets ($spare_keep_nets)"
}
set_dont_touch $keep_nets

# test_mode is left free in the layout steps so that both reset sources of
# the bypass are timed. Each sign-off mode holds it constant, so no path
# starts at the port itself, and its 4.7 ns miss into apb_pready would
# otherwise lead every repair.
set_false_path -from [get_ports test_mode]

# With test_mode free the reset bypass muxes join the reset ports to
# apb_pready and the handshake outputs, and the func budget of the reset ports
# (1.25 ns) then meets the 5 ns output delay, a 3.8 ns miss that no repair can
# mend. Mode func holds test_mode at 0, which leaves no path from a reset port
# to an output, and mode shift times these paths on its own budgets.
set_false_path -setup -from [get_ports {rst_n presetn}] -to [all_outputs]

# Mode shift drives the reset pins as tester inputs that keep their hold
# check, which mode func cuts, so the layout steps time both to repair both.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source /opt/signoff/sdc.tcl
  unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports presetn]
}
