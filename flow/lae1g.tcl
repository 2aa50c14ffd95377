# outline of the first synthesis at 1.0 ns on the updated kit (run size1g-1):
# 57,779 cells, 8,680.7 um2 of cells and 7,744.7 um2 of macros at 52%,
# 4,034 sites by 537 rows
set fp_outline_width 217.836
set fp_outline_height 144.99

# the derivative's read-data port buffers, for the same tree on the same kit
# (run hold24-1)
set port_hold_buffers {m_axi_rdata* HB3xp67_ASAP7_75t_R}
