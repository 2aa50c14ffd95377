# outline of the first synthesis at 1.0 ns on the updated kit (run size1g-1):
# 57,779 cells, 8,680.7 um2 of cells and 7,744.7 um2 of macros at 52%,
# 4,034 sites by 537 rows
set fp_outline_width 217.836
set fp_outline_height 144.99

# the derivative's read-data port buffers, for the same tree on the same kit
# (run hold24-1)
set port_hold_buffers {m_axi_rdata* HB3xp67_ASAP7_75t_R}

# The band memories' write data close the one-cycle accumulate on their own
# read data. Their hold is taken ahead of the accumulate's mux, on the
# forwarding word and the write register's read, forward and lane bits,
# because the repair put 125 delay cells at the memories' write-data pins,
# on the loop itself (run route1g-1).
set hold_branch_registers {
  {^u_prop\.g_bank\[[0-3]\]\.u_bank\.forward_word\[[0-9]+\]\$}
  {^u_prop\.g_bank\[[0-3]\]\.u_bank\.current\[1[6-9]\]\$}
}
set hold_branch_margin 30

# The speed grade takes no ECO, so its threshold floor carries only the
# difference between the flow's timing and sign-off's, which read sign-off
# 3.7 ps above the flow at SS on the first layout with these settings (run
# route1g-1), and the spread between layouts of one netlist.
set recover_setup_floor 25
# the routed memory leads, where chosen, keep the setup of the power
# recovery's floor: the routing stage's 60 ps holds the band and staging
# memories at the lowest level at 1 GHz (run gate-1)
set macro_route_setup_margin $recover_setup_floor
