Integration notes
=================

The encoder chip carries four copies of ``lae``, one per 2160p60 channel.
Each copy is a hard block with its own AXI4 port to the NoC, a descriptor
and a result stream to its rate controller, and an APB3 port for its
registers. This page lists what the chip top must provide and what it can
rely on. Ports, registers and reset behaviour are specified in
:doc:`interface`.

Outline and pins
----------------

The block is a 3:2 rectangle, long side east-west, fixed at RTL freeze
(the outline in um is given in :doc:`spec`, Floorplan). Pins are on M4 and
M5 at the edges:

==========================================  ========
Ports                                       Edge
==========================================  ========
``m_axi_*``                                 south
``desc_*``, ``res_*``, ``apb_*``            west
``pclk``, ``presetn``                       west
``clk``, ``rst_n``, ``scan_*``, ``test_mode``  north
==========================================  ========

The pin order is written by the floorplan script into
``build/flow/reports/pin_order.txt`` and handed over with the views. The AXI
pins are grouped by channel from west to east in the order AR, R, AW, W, B,
so the NoC router can sit directly south of the block.

Routing and power
-----------------

Signals use M1 to M7. One in three M7 tracks over the whole block is kept
free for the encoder's frame-store buses, and the block's LEF leaves those
tracks open. M8 and M9 carry the power mesh, which the chip grid joins on
M9 at the block's power pins (VDD and VSS). The static IR drop inside the
block is within its share of the specification's 3% per rail; the chip
level must keep its own drop within the rest.

Clocks and resets
-----------------

``clk`` (800 MHz) and ``pclk`` (100 MHz) are asynchronous and must both run
while either reset is applied. ``rst_n`` must be low for at least 8 ``clk``
cycles and ``presetn`` for at least 4 ``pclk`` cycles. Either can be
applied alone. The NoC port of the block must be reset with ``rst_n``,
because a core reset drops every outstanding AXI transaction on both sides.

Port timing
-----------

Every AXI, descriptor and result port is a register inside the block. The
block's budgets, counted from the mean clock arrival at its registers, are
0.50 ns on AXI, 0.56 ns on the descriptor and result ports and 5 ns on APB,
for inputs and outputs alike. Inputs are timed with a ``BUFx4_ASAP7_75t_R``
driver and outputs with a 5 fF load.

Test
----

In scan mode (``scan_en`` and ``test_mode`` at 1) sixteen chains shift at
100 MHz on both clocks, chains 0 to 14 on ``clk`` and chain 15 on ``pclk``.
The chain order and lengths are written by the flow
(``build/flow/reports/scan_chains.txt``). ``test_mode`` bypasses the reset
synchronizers so that the tester controls reset from the pins.

Software
--------

Rate control writes the configuration registers, waits for STATUS bit 2,
and sends four-word descriptors. It must keep the rules of
:doc:`interface`, Descriptors: strides of at least ``8 bw``, arrays below
2^40, and no written array overlapping one that the same pass reads.
