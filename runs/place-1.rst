Run place-1: first placement of the full RTL
============================================

The full RTL at N = 15 was taken through synthesis, floorplan, scan swap,
power grid, global placement, scan stitching and detailed placement
(``make place flow-ci``), in about 30 s of tool time on 8 threads.

Floorplan: a die of 215.9 by 143.4 um (aspect 1.506) at 52.00%
utilization, with 8,354 um2 of standard cells and 7,745 um2 of macros. The
south band is 58.9 um high. 1,125 of 3,374 M7 tracks are blocked. The 16
scan chains hold 895 flops each on ``clk`` and 120 on ``pclk``.

Timing at SS with the constraints' 5% derates, ideal clocks and placement
parasitics:

==================  ========
Figure              Value
==================  ========
setup WNS           -27.0 ps
setup TNS           -91.6 ps
worst hold slack    +19.0 ps
``pclk`` slack      +4,099 ps
==================  ========

Every failing path is the 40-bit address arithmetic of the current-block
fetch, from the block row counter to the row address register::

  Startpoint: u_fetch.u_current.pair_y[0]
  Endpoint:   u_fetch.u_current.pair_row_addr[39]
  -27.0   slack (VIOLATED)

The miss is within the 5% of the period (62 ps) that placement may leave
before the clock tree and timing repair. The row address can take one more
register stage, since it is needed only once a block.

The floorplan check failed its scan-chain item on this run: the layout
escapes brackets in instance names and the flow's order file does not.
The check was corrected to compare names without escapes, and then passed
every item. Nothing is routed, so congestion, overflow and DRC are not
measured yet.
