# ps and fF, as in the ASAP7 Liberty

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 37 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift holds scan_en and test_mode high, which also bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drivers, loads and variation
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have one Liberty view for all corners, so they take the 10%
# derate of a typical-only view.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# every port at 40% of its clock's period
set core_inputs [get_ports {
    m_axi_arready
    m_axi_rid m_axi_rdata m_axi_rresp m_axi_rlast m_axi_rvalid
    m_axi_awready
    m_axi_wready
    m_axi_bid m_axi_bresp m_axi_bvalid
    desc_valid desc_data res_ready
    scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set core_outputs [get_ports {
    m_axi_arid m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst m_axi_arvalid
    m_axi_rready
    m_axi_awid m_axi_awaddr m_axi_awlen m_axi_awsize m_axi_awburst m_axi_awvalid
    m_axi_wdata m_axi_wstrb m_axi_wlast m_axi_wvalid
    m_axi_bready
    desc_ready res_valid res_data
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata scan_in[15]}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 4000 $core_inputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max 4000 $core_outputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_input_delay {*}$apb -max 4000 $apb_inputs
set_output_delay {*}$apb -min 0 $apb_outputs
set_output_delay {*}$apb -max 4000 $apb_outputs

# resets
# With the synchronizers bypassed, rst_n and presetn drive the logic and port
# resets of their own clock directly, and the tester holds them inactive
# while shifting. Each is timed as a tester input of its clock, like every
# other port in this mode, because the bypass reaches the port outputs
# combinationally through the port reset.
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$core -max 4000 [get_ports rst_n]
set_input_delay {*}$apb -min 0 [get_ports presetn]
set_input_delay {*}$apb -max 4000 [get_ports presetn]

# crossings
# clk and pclk are asynchronous. Only lae_sync first stages and the
# configuration and status words, held stable over their handshake, are
# reached across them from flops, so setup from the flops is bounded by one
# functional core cycle, as in mode func, and hold is not checked. The bound
# starts at the flops, because rst_n and presetn are tester inputs here and
# their own budget already leaves the other domain's synchronizer 6 ns of the
# shift cycle.
set_max_delay 1250 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from [all_registers -clock pclk -edge_triggered] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [concat [all_registers -clock pclk -edge_triggered] $apb_inputs [get_ports presetn]] \
    -to [get_clocks clk]

# lockup latch of chain 15
# The tester keeps the rising edges of clk and pclk within 4 ns of each other.
# The latch opens half a shift period after the pclk edge that launched its
# bit, so with clk 4 ns ahead the bit has 1 ns from the opening edge to the
# first clk flop's scan input. With clk 4 ns behind, that flop's edge comes
# 1 ns before the opening edge and must still take the previous bit. Both
# bounds count the clock latencies. The latch exists from the scan stitch on.
set lockup_window 4000
set lockup [get_cells -quiet scan_lockup_15]
if {[llength $lockup] > 0} {
    # clk ahead by the window
    set_max_delay [expr {10000 / 2 - $lockup_window}] -from $lockup -to [get_clocks clk]
    # clk behind by the window
    set_min_delay [expr {$lockup_window - 10000 / 2}] -from $lockup -to [get_clocks clk]
}
