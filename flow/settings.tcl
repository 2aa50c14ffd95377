set design_top lae
set thread_count 8

# kit
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set vt_list {L R SL}
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $kit_dir/lef/$master.lef
  lappend macro_libs $kit_dir/lib/NLDM/$master.lib
}

# the first threshold named gives the flops
set slow_libs {}
foreach vt $vt_list {
  set lib_dir $kit_dir/lib/NLDM
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    lappend slow_libs $lib_dir/asap7sc7p5t_[format $group ${vt}VT].lib.gz
  }
}
set slow_libs [concat $slow_libs $macro_libs]

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set port_buffer BUFx4_ASAP7_75t_L
# input ports whose buffer is a delay cell: {pattern master ...}
set port_hold_buffers {}
set rc_script $kit_dir/setRC.tcl
set rcx_rules $kit_dir/rcx_patterns.rules
set tracks_script $kit_dir/openRoad/make_tracks.tcl

# synthesis; the first two bars are the kit's own, against crowded pins.
# Flops keep to the first threshold, so the later ban of SLVT flops finds none,
# and every flop kept has a scan twin of the same drive (DFFHQNxN to SDFHxN).
set synth_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}
set synth_leak_price 0.1
set synth_slvt_share_max 0.35

# floorplan
# The outline was derived at 52% and stays as frozen. The window unit's beat
# buffer and the existing-value register of release 1.8 fill it to 59.2%.
set fp_utilization 0.592
set fp_utilization_tolerance 0.005
# outline fixed at RTL freeze (commit 6e8b1d1): 4,033 sites by 533 rows
set fp_outline_width 217.782
set fp_outline_height 143.91
set fp_south_band_min 40.0
set fp_rows_min 14.0
set fp_macro_halo 2.0
set fp_channel_west 22.0
set fp_channel_prop 18.5
set fp_channel_accumulate 20.0
set fp_channel_stage 18.5
set fp_tap_distance 25.0
set fp_macro_orients {R0 MY}
# The SAD array's placed area: an engine with its share of the select
# (89 um2 in synthesis by run size-1, about 107 placed), and the rest of what
# the base's column held after placement (2,563 um2 at N = 15, run release-5)
set fp_array_engine_area 107.0
set fp_array_fixed_area 958.0

# pins, in order from west to east and from south to north
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_edge_margin 2.0
set pin_group_gap 1.0
set pins_south {
  {m_axi_arid m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst m_axi_arvalid m_axi_arready}
  {m_axi_rid m_axi_rdata m_axi_rresp m_axi_rlast m_axi_rvalid m_axi_rready}
  {m_axi_awid m_axi_awaddr m_axi_awlen m_axi_awsize m_axi_awburst m_axi_awvalid m_axi_awready}
  {m_axi_wdata m_axi_wstrb m_axi_wlast m_axi_wvalid m_axi_wready}
  {m_axi_bid m_axi_bresp m_axi_bvalid m_axi_bready}
}
set pins_west {
  {desc_valid desc_ready desc_data}
  {res_valid res_ready res_data}
  {pclk presetn}
  {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}
}
set pins_north {
  {scan_in[15] scan_out[15] scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]
   scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7]}
  {scan_en test_mode}
  {clk rst_n}
  {scan_in[8] scan_out[8] scan_in[9] scan_out[9] scan_in[10] scan_out[10] scan_in[11] scan_out[11]
   scan_in[12] scan_out[12] scan_in[13] scan_out[13] scan_in[14] scan_out[14]}
}

# reserved frame-store tracks
set reserved_layer M7
set reserved_every 3
set reserved_first 0

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set grid_rail_width 0.018
set grid_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}

# M7 straps can only be single tracks between the reserved ones, so M6 lies
# right under M8 and the M7 straps are short via stacks between the two
set grid_m6 {width 0.288 spacing 2.912 pitch 10.8 offset 1.656}
set grid_m7_pitch_tracks 42
set grid_m8 {width 1.6 spacing 1.6 pitch 10.8 offset 1.0}
set grid_m9 {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}

# the memories draw four fifths of the current
set grid_macro_m5 {width 0.408 spacing 0.072 pitch 2.7 offset 1.0}
set grid_macro_m6 {width 0.544 spacing 0.096 pitch 5.4 offset 1.0}
set grid_cut_pitch_m6_m7 0.078
set grid_cut_pitch_m8_m9 0.114

# scan
set scan_flop_pattern {^DFFHQNx(\d)_ASAP7_75t_(\w+)$}
set scan_twin_format SDFHx%s_ASAP7_75t_%s
set scan_chain_count 16
set scan_core_clock clk
set scan_apb_clock pclk
set scan_balance 0.10
set scan_sync_patterns {*u_sync* *u_rst_sync*}

# the pclk flops start this chain, and a lockup latch hands over to clk flops
set scan_apb_chain 15
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_lockup_name scan_lockup_15

# Spare cells for later changes on metal layers, in clusters on a checkerboard
# grid. Inputs are tied low by the cluster's own tie cell and the flop is
# clocked by the core clock. The grid pitch keeps every cell within reach of
# each kind (the specification's spare plan).
set spare_prefix spare
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  inv INVx1_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 2
  aoi21 AOI21x1_ASAP7_75t_L 2
  oai21 OAI21x1_ASAP7_75t_L 2
  ao22 AO22x1_ASAP7_75t_L 1
  xor2 XOR2x2_ASAP7_75t_L 1
  xnor2 XNOR2x2_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 1
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_pin L
set spare_clock_port clk
set spare_clock_pin CLK
set spare_rows 3
set spare_gap_sites 1
set spare_pitch 15.0
set spare_search_um 20.0
set spare_reach 25.0
set spare_share {0.01 0.02}
set spare_patch_reach 30.0

# Nets that the RTL keeps for later changes stay as synthesis wrote them, so
# that a change can start from them. A patch is bounded by these nets,
# registers and ports alone: inner nets matched by random simulation can
# differ in a rare case, such as a carry out of many bits.
set spare_keep_nets {u_qp.scaled_top*}

# placement and repair keep the flops and the lockup latch on the first threshold
set layout_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFF* SDFL* SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
}
set place_density 0.60
set place_seed 1
set place_free_ports {scan_en test_mode}

# The kit's bar on *xp* cells also bars its delay cells. Hold repair gets the
# RVT ones back: an input port's zero minimum delay needs 25 to 55 ps at the
# fast corner, one delay cell in place of a chain of two to four buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# reports
set report_path_count 20

# timing corners after placement; the memories have one view for all
set corner_names {slow fast typical}
set corner_tags {slow SS fast FF typical TT}

# clock tree; times in ps, lengths in um
set cts_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_max_slew 60
set cts_ndr half
set macro_clock_pin clk
# each memory's clock gate (the kit's ICG) and where it stands: beside the
# buffer that drives the memory's clock pin, this far from the pin
set macro_gate_masters ICG*
set macro_gate_clock_pin CLK
set macro_gate_enable_pin ENA
set macro_gate_offset 3.0
# the synthesized gate (ICGx1, RVT) is swapped for a stronger LVT one, whose
# delay counts in the memory's clock lead
set macro_gate_master ICGx2_ASAP7_75t_L
# the buffer beside each memory's clock pin; a leaf's BUFx4 gave 65 to 68 ps
# of slew at the pin at SS (run gate-1)
set macro_buffer_master BUFx8_ASAP7_75t_L
set port_register_window 30

# memory clocks ahead of the registers (fast corner): the lowest tree level
# that puts a memory at least this far ahead of the register mean, and the
# setup that its input paths and its gate's enable keep over the repair
# margin. A memory fed from the root net came 50 ps earlier after routing
# than the placement estimate said, so the search stops two levels up.
set macro_clock_lead 15
set macro_clock_levels_up 2
# On the routes the estimate's error is gone, so the global route stage's
# choice may take a memory a level higher (band memories 2 and 3 came
# +7.2 and +8.3 ps after the mean two levels up, run clock-1).
set macro_clock_levels_up_routed 3
# Whether the global route stage chooses the leads again (1) or keeps the
# tree stage's choice (0). Chosen again on the routes, a gate hung on a
# net up to three levels above its leaf loaded the registers below it:
# the derivative's register spread at FF rose from 34.8 to 50.5 ps and its
# hold cells to 2,792, over the goal of 2,400 (run gate-1).
set macro_route_leads 0
set macro_setup_guard 20

# repair after the tree; the hold margins of the routing stages cover the
# later extraction and flat timing, each seen 4 to 6 ps worse than the estimates
set repair_effort high
set cts_setup_margin 15

# global route
set route_layer_adjustment 0.25
# The frozen database must keep +50 ps of setup at SS in mode func; with
# margins of 10 and 0 a 40-bit address adder (u_fetch.u_current.pair_addr)
# came out at +47.5 ps on extracted wires (run gate-3).
set route_setup_margin 60
# the input and gate-enable setup that a memory's routed lead keeps, less
# macro_setup_guard: the routing stage's margin, which the base's goal of
# +50 ps at SS needs
set macro_route_setup_margin $route_setup_margin
set route_hold_margin 10
# registers whose short branches into a mux take their hold delay at their
# own outputs, as regular expressions on instance names; none in the base
set hold_branch_registers {}
set hold_branch_margin 10

# detailed route and finish
set routed_setup_margin 50
set routed_hold_margin 10
set filler_masters {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# power recovery after routing; the floor is setup slack in ps at every corner.
# It must also carry the late kit update, which took 39 ps of it on the
# recovered database (65.0 to 26.2 at SS) against 4 ps without recovery.
set recover_setup_floor 65
set recover_batch_size 250

# the 24-engine derivative and the 1 GHz speed grade are built on the
# updated kit and replace some of the above
if {[info exists ::env(PRODUCT)] && $::env(PRODUCT) in {lae24 lae1g}} {
  source flow/updated_kit.tcl
  source flow/$::env(PRODUCT).tcl
}
