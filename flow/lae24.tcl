# outline of the first synthesis on the updated kit (run size24-1): 62,603
# cells, 9,469.7 um2 of cells and 7,744.7 um2 of macros at 52%, 4,128 sites
# by 550 rows
set fp_outline_width 222.912
set fp_outline_height 148.5

# the window beat buffer of release 1.8 fills the outline to 58.7%
set fp_utilization 0.587

# Each read data bit's capture register came 26 ps after the budget's
# reference at the fast corner on the tree's estimate (18 ps in the base),
# and the read data took 879 hold cells, 1.7 a bit. An RVT delay cell as the
# port buffer meets hold on all 512 captures with 14 ps to spare at FF and
# leaves 429 ps of setup at SS (run hold24-1).
set port_hold_buffers {m_axi_rdata* HB3xp67_ASAP7_75t_R}
