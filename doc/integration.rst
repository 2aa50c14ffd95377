Integration notes
=================

The encoder chip carries four copies of ``lae``, one per 2160p60 channel.
Each copy is a hard block with its own AXI4 port to the NoC, a descriptor
and a result stream to its rate controller, and an APB3 port for its
registers. This page lists what the chip top must provide and what it can
rely on. Ports, registers and reset behaviour are specified in
:doc:`interface`.

Two databases are handed over. The frozen database is the one built by
the flow from the RTL, whose QP pass has the rounded offset step
(specification, QP pass) in its base layers. The ECO database is the
frozen one after the late kit update (see Late kit update below), which
bans some cells and raises the wire capacitance of M2 to M7. Both have
the same outline, pins, pin order, clock tree and spare cells, and both
are signed off. The chip should take the ECO database, timed with the
updated kit. Release 1.4 carries no change on metal layers.

Outline and pins
----------------

The block is a 3:2 rectangle, long side east-west, fixed at RTL freeze
(the outline in um is given in :doc:`spec`, Floorplan). Pins are on M4 and
M5 at the edges:

=============================================  ========
Ports                                          Edge
=============================================  ========
``m_axi_*``                                    south
``desc_*``, ``res_*``, ``apb_*``               west
``pclk``, ``presetn``                          west
``clk``, ``rst_n``, ``scan_*``, ``test_mode``  north
=============================================  ========

The pin order comes from the pin groups of the floorplan settings
(``flow/settings.tcl``), which the floorplan script places in order along
each edge. Each database's view ``lae_pin_order.csv`` is read back from its
final layout and gives every pin with its edge, layer, order and position
(the centre in um, order from west to east and south to north).
``make check-pin-order`` holds both views to the settings, to the
floorplan's report and to each other, and they are equal. The AXI pins are
grouped by channel from west to east in the order AR, R, AW, W, B, so the
NoC router can sit directly south of the block.

Routing and power
-----------------

Signals use M1 to M7. One in three M7 tracks over the whole block is kept
free for the encoder's frame-store buses. The block's LEF closes every
layer except those tracks, each left open by the M7 spacing on both sides,
and gives the closed M7 strips a ``DESIGNRULEWIDTH`` of one wire, so that
a chip router keeps only the plain spacing from them.

M8 and M9 carry the power mesh. The block pins VDD and VSS are its M9
straps, every 21.6 um, and the chip grid must feed each of them along its
length. Fed that way, the static drop inside the block is 0.69% (4.85 mV)
at the workload's power of 39.8 mW in both databases (run signoff-12; 1.45%
at 58.1 mW before the memories' clocks were gated). The block's share of
the specification's 3% per rail stays 1.5%, and the chip grid must keep
its own drop to the block's pins within the other 1.5%.

Views
-----

``make views`` builds the hand-off views of each database, into
``build/views/frozen/`` and ``build/views/eco/`` (and ``build/views/metal/``
for a change on metal layers):

==================================  ==================================================
File                                Contents
==================================  ==================================================
``lae.gds``                         layout, the memories as black boxes with LEF pins
``lae.lef``                         abstract with the reserved M7 tracks open
``lae_ss.lib``, ``_tt``, ``_ff``    timing models at SS, TT and FF
``lae_ss.spef``, ``_tt``, ``_ff``   parasitics at each corner
``lae.v``                           final netlist
``lae_func.sdc``, ``_shift``        constraints of modes ``func`` and ``shift``
``lae_pin_order.csv``               pin, edge, layer, order and position
==================================  ==================================================

Each timing model is written in a session of its own corner, from the
``func`` constraints without the driving cell and the derates, so the chip
applies its own derates to the arcs. The parasitics are extracted from the final DEF
with the kit's via resistances, as sign-off extracts them, and the ECO's
with the updated kit's extraction rules. The kit's rules hold one RC
model, so the three SPEF files of one database hold the same parasitics.

Each SDC stands alone. Its clocks are propagated, and every port delay
names its reference pin, the clock pin of the register nearest the mean
clock arrival of that database at all three corners (within 0.3 ps at
each), so it reads no script and no variable of the flow. ``make
check-view-sdc`` loads each SDC in a fresh timing session with only that
database's netlist and SPEF views and the kit's Liberty (the updated
copies for the ECO database), at SS, TT and FF in both modes,
and requires the
worst setup and hold to lie within 2 ps of the sign-off run's. All 12
comparisons agree to within 2 ps with the kit's Liberty (run signoff-12);
the widest are the hold figures of mode ``shift`` at SS, +1.87 ps on the
frozen database and +1.99 ps on the ECO one. Sign-off times the clock gates' ``CLK`` to ``GCLK`` arc from a
copy of the Liberty without its condition, which gave release 1.2's
layout 27.7 to 73.8 ps more setup slack in mode ``shift`` with the kit's
Liberty; a comparison that misses with the kit's Liberty is timed again
with that copy, and counts only if it then agrees.

Clock insertion
---------------

The chip's clock tree must meet the block's at its clock pins with the
insertion delays below, the mean arrival at the block's clock sinks from
its pin (release 1.7, run signoff-15, own targets check). The ECO touched
no clock tree cell, and its figures lie within 0.1 ps of these.

========  ===========  ===========  ===========
Clock     SS (ps)      TT (ps)      FF (ps)
========  ===========  ===========  ===========
``clk``   231.8        167.9        131.2
``pclk``  126.1        90.9         70.8
========  ===========  ===========  ===========

Release 1.7's ``pclk`` insertion is about twice release 1.6's (64.9 ps at
SS): on the placement of the gated RTL the tree builder gave ``pclk``'s
120 registers 16 buffers on up to five levels, against 8 buffers before.
The registers' spread on ``pclk`` is 7.4 ps at SS.

``clk`` reaches 13,846 registers, the 75 spare flops among them, and the
ten memories through their gates; ``pclk`` reaches 120 registers. The
memories are clocked ahead of the register mean on purpose, because their
inputs need 50 ps of hold: each memory's gate hangs on the lowest tree
level that puts the memory at least 15 ps ahead at FF, or on the highest
level that keeps the setup margins where none does. They lie 1.7 to
32.6 ps ahead at FF, routed, and sign-off's clock skew of 52.8 ps at SS is
mostly this lead. The chip's tree does not see this: it ends at the
block's clock pin.

Each memory's clock passes a clock gate of its own, ``u_clock_gate`` in its
wrapper, and then a buffer beside the memory's clock pin (see the
specification, Clocks and modes). The gate is enabled wherever the memory's
``ce_in`` is high, is open in scan shift by ``scan_en``, and follows its
enable in capture. The gate's delay is part of the memory's clock lead. The
chip sees no change at the block's pins.

Clocks and resets
-----------------

``clk`` (800 MHz) and ``pclk`` (100 MHz) are asynchronous and must both run
while either reset is applied. Both clocks run without stopping in
functional use. ``rst_n`` must be low for at least 8 ``clk``
cycles and at least 2 ``pclk`` periods (20 ns), and ``presetn`` for at
least 4 ``pclk`` cycles. Either can be applied alone. The NoC port of the
block must be reset with ``rst_n``, because a core reset drops every
outstanding AXI transaction on both sides. The NoC must discard every
response to a transaction that it accepted before ``rst_n`` fell, also one
that would arrive after ``rst_n`` rises. At the design latency up to 128
reads and 127 writes can be in flight when the reset comes.

Port timing
-----------

Every AXI, descriptor and result port is a register inside the block. The
block's budgets, counted from the mean clock arrival at its registers, are
0.50 ns on AXI, 0.56 ns on the descriptor and result ports and 5 ns on APB,
for inputs and outputs alike. Inputs are timed with a ``BUFx4_ASAP7_75t_R``
driver and outputs with a 5 fF load.

AXI traffic
-----------

The block is designed for a read latency of 200 ``clk`` cycles (250 ns)
from the read address handshake to the first beat of the response. At that
latency it meets the throughput of :doc:`spec`, Throughput, when the NoC
accepts the reads below and returns their data at full rate. The estimate
pass then reads 0.35 beats a cycle on average at N = 15 and 0.56 at N = 24.
A longer latency slows the passes and never changes a result.

The NoC must accept these read bursts outstanding at once:

======  ==================================  =========================
ID      Requester                           Read bursts outstanding
======  ==================================  =========================
0, 1    window and current rows (estimate)  128, shared in any way
2       records                             40
3       propagate-in values                 12
4       existing propagate-in values        12
all                                         128
======  ==================================  =========================

Read data of one ID must return in order, and the IDs may interleave in
any order. The block takes read data at up to one beat a cycle. It keeps at
most 127 write bursts unanswered and issues at most one write burst every
four cycles, so write responses within 500 cycles of their burst cost no
throughput. A later response only slows the block, which waits while 127
write bursts are unanswered.

Test
----

In scan mode (``scan_en`` and ``test_mode`` at 1) sixteen chains shift at
100 MHz on both clocks. Chains 0 to 14 run on ``clk``. Chain 15 enters on
``pclk`` and passes to ``clk`` through a lockup latch, so the tester must
drive both clocks at the same frequency with their rising edges within 4 ns
of each other. The latch opens half a shift period (5 ns) after the
``pclk`` edge that launched its bit. With ``clk`` 4 ns ahead, the bit has
1 ns from the latch's opening edge to the first ``clk`` flop, and with
``clk`` 4 ns behind, that flop's edge comes 1 ns before the latch opens.
The shift constraints bound the latch's path both ways with the clock
latencies counted, and sign-off times it at every corner. ``scan_in[15]`` is timed on ``pclk`` and every ``scan_out``
on ``clk``. The chain order and lengths are written by the flow
(``build/flow/reports/scan_chains.txt``), and ``make scan-shift`` flushes
every chain of the final netlist in simulation. Every chain holds 867 or
868 flops (run signoff-8). ``test_mode`` bypasses the reset
synchronizers so that the tester controls reset from the pins.

Software
--------

Rate control writes the configuration registers, waits for STATUS bit 2,
and sends four-word descriptors. It must keep the rules of
:doc:`interface`, Descriptors: strides of at least ``8 bw``, arrays below
2^40, and no written array overlapping one that the same pass reads. The
one exception is the array at C of an accumulating propagate pass, whose
every beat is read, and its data has arrived, before that beat is written.

Spare cells
-----------

The base layers carry spare cells, so that a later change to the function
can be made on metal and via layers alone. The spares are placed by the
flow before global placement, in clusters on a grid, and the same cells
stand in every database.

Each cluster holds the kinds below, at drives that the flow allows
elsewhere, all LVT. The mix serves common fixes: inversions, gating and
enables (NAND2, NOR2, AOI21, OAI21), buffering of a moved load, a 2:1
selection (AO22 with an inverter, since the kit has no mux cell and the
late kit update bans every four-input AOI and OAI, AOI22 among them),
parity and compare bits (XOR2, XNOR2), and one register.

=========  =========================  ========  ==============
Kind       Cell                       Per       Area (um2)
                                      cluster   per cell
=========  =========================  ========  ==============
nand2      ``NAND2x1_ASAP7_75t_L``    2         0.0875
nor2       ``NOR2x1_ASAP7_75t_L``     2         0.0875
inv        ``INVx1_ASAP7_75t_L``      2         0.0437
buf        ``BUFx2_ASAP7_75t_L``      2         0.0729
aoi21      ``AOI21x1_ASAP7_75t_L``    2         0.1166
oai21      ``OAI21x1_ASAP7_75t_L``    2         0.1166
ao22       ``AO22x1_ASAP7_75t_L``     1         0.1312
xor2       ``XOR2x2_ASAP7_75t_L``     1         0.1604
xnor2      ``XNOR2x2_ASAP7_75t_L``    1         0.1604
flop       ``SDFHx1_ASAP7_75t_L``     1         0.3645
tie        ``TIELOx1_ASAP7_75t_L``    1         0.0437
=========  =========================  ========  ==============

A cluster is 16 spares and its tie cell, 1.91 um2, in three rows of about
2.8 um with a free site between cells. The cluster anchors lie on a
checkerboard over the core, 15 um apart in each direction on the lattice
points where the sum of the indexes is even. Every point of the core then
has an anchor within 15 um (Manhattan), and a cluster whose anchor falls
on a memory is moved beside it, up to 16.5 um. The goal is a spare of each
kind within 25 um of every standard cell, and spares of 1 to 2% of the
standard-cell area. The 75 clusters come to 143.25 um2, 1.39% of the
standard-cell area of the frozen database in release 1.3 and 1.40% in
release 1.4, and every standard cell lies within 22.14 um of a spare of
each kind (run signoff-12; 22.6 um in run signoff-10). The utilization
(cells, taps and memories over the core) is 57.86% with the spares and
57.41% without (run signoff-12).

Every input of a spare is tied low by its cluster's own tie cell, outputs
are open, and every spare is placed FIXED and marked dont_touch, so that
no repair, threshold stage, hold repair or ECO moves, sizes, swaps or
removes one. The spare flop is clocked by ``clk`` from the tree, which
balances it with the other registers, so that a change that uses it
connects only its D and QN. Its D, SI and SE are tied low, and it is on no
scan chain, so the chains, their lengths and shift timing stay as in
release 1.2. The cost in scan coverage is that no spare is testable: the
3,975 pins of the spares and their tie cells give 7,950 stuck-at faults,
about 1.5% of the block's pin faults, and all count as untestable. A spare
flop that a change puts to use is neither controllable nor observable
through the chains, nor is logic that only it observes. ``make report-spares``
measures kinds, count, area, share, grid and distances on each database.

Late kit update
---------------

The kit update bans every SLVT flip-flop and every four-input AOI and OAI
gate, in all Vt flavours, and raises the wire capacitance of M2 to M7 by
8%. ``make eco-kit`` writes the updated copies of the Liberty files,
extraction rules and layer RC into ``build/eco/kit/`` at build time, and
``make eco`` closes the update on the frozen database:

* The frozen database held 1,278 banned instances, all four-input AOI and
  OAI gates (no SLVT flop, and no spare, since the spare plan uses none of
  the banned cells). Each was replaced by the non-inverting gate of the
  same inputs and an inverter placed beside it. None is left.
* Every other cell stayed in place: 97.98% of the 63,201 frozen cells and
  memories, the removed gates counting as moved. Every spare and every
  memory clock gate kept its place and master.
* Timing was repaired with the banned cells excluded and the wires
  extracted with the updated rules, and 5,758 nets were routed again
  (run signoff-12). Setup at SS fell from +73.7 to +65.2 ps, since the
  threshold stage leaves many paths near its 65 ps floor.
* Ports, pins, pin order, outline and clock tree are unchanged, which the
  sign-off command's frozen check confirms.

Change on metal layers
----------------------

A later change to the function can be made on metal and via layers with
the spare cells of the base. The change is given as a patch to the RTL, a
unified diff, together with the registers that it may reach. ``make
metal-eco METAL_CHANGE=file METAL_SCOPE=registers`` applies the patch to a
copy of the RTL and makes the change on the ECO database by script:

#. The changed copy is synthesized, and random simulation of both
   netlists finds the registers whose next state differs. A register
   outside the scope stops the derivation.
#. Their cone in the changed netlist, back to nets of the base,
   registers and ports, is mapped onto the spare masters for a budget of
   220 ps.
#. Each gate takes the nearest free spare within 30 um, or a spare of
   another kind that gives its function with inputs tied low or joined.
   The script stops with a message where no spare of a needed kind is in
   reach.
#. The router reconnects the spares and routes the touched nets again on
   M2 to M4. A constant output takes a spare cluster's tie net.

Each net of the base that the patch reads goes through a spare buffer of
its own next to its driver, since the base's drivers may be of low drive.
No cell, fill or tap is added, removed, moved, resized or swapped, so a
respin needs the masks of M1 to M4 and V1 to V3 alone, which the sign-off
frozen check confirms against the ECO database. Without a patch, ``make
metal-eco`` stops before it builds anything.

The RTL keeps bits 20 to 9 of the QP pass's sum as nets of their own
(``u_qp.scaled_top``), held ``dont_touch`` in the layout, so that the
offset step can be changed from them. ``make metal-patch-test`` takes
release 1.2's truncated step as such a patch on the placed layout. It
derives the patch with the normal reach, 28 gates on the spares, and must
then fail with a reach of 1 um for want of a spare.

Release 1.3 made the rounded step on metal layers over a base with
release 1.2's step. That change used 37 spares of clusters 5, 10, 11, 15
and 20, added 37 nets and 768 um of wire, and met setup by 122.0 ps and
hold by 84.1 ps or more at every corner in mode ``func`` (run metal-1).
Its metal database is rebuilt from release 1.3's commit, b5c1511.

24-engine derivative
--------------------

The derivative ``lae24`` is the same block with 24 SAD engines in place of
15 (specification, 24-engine derivative). It has the ports, registers,
pin sides and pin order of the base, and the top module is still
``lae``. A netlist or library set can therefore hold only one of the two
blocks under that name. The derivative is built on the updated kit from
its first synthesis, so its one database holds no banned cell and is
extracted with the raised M2 to M7 capacitance. There is no ECO variant,
and the chip must time the derivative with the updated kit.

The outline follows the base's rule, a 3:2 rectangle with the long side
east-west at 52% starting utilization, but of the derivative's own first
synthesis, and is fixed at 222.912 by 148.5 um (33,102.4 um2, aspect
1.5011), against 217.782 by 143.91 um for the base.

Every pin keeps its edge and its place in the order of Outline and pins,
and the groups are spread over edges that are longer than the base's. The
pin positions therefore differ from the base's, and the chip must take them from the
derivative's own ``lae_pin_order.csv``, which is read back from its final
layout in the same form.

``make PRODUCT=lae24 views`` builds the derivative's hand-off views into
``build/lae24/views/``, with the same files as the base's (see Views):
GDS, LEF with the reserved M7 tracks open, Liberty and SPEF at SS, TT and
FF, the final netlist, a standalone SDC for each of the modes ``func`` and
``shift``, and the pin order. The Liberty is timed and the SPEF extracted
with the updated kit. The clock insertion delays, the static drop, the
scan chain lengths and the spare-cell figures of this page are the base's.
The derivative's own, from its sign-off run signoff-15 (release 1.7):

==============================  =========================================
Figure                          lae24
==============================  =========================================
Insertion delay of ``clk``      242.6 / 176.0 / 137.8 ps at SS / TT / FF
                                (mean over 15,000 registers)
Insertion delay of ``pclk``     68.5 / 49.3 / 38.5 ps
Static IR drop                  0.76% (5.35 mV)
Scan chains                     16 chains, 15,035 flops
Spare cells                     1.26% of the standard-cell area
==============================  =========================================

The read-data inputs ``m_axi_rdata`` are buffered by the kit's RVT delay
cell HB3xp67 in place of the base's BUFx4, so that each bit carries its own
hold against the minimum input delay of 0. Their pin capacitance is that
cell's input, as the derivative's Liberty gives it.

1 GHz speed grade
-----------------

The speed grade ``lae1g`` is the base closed with ``clk`` at 1 GHz
(specification, 1 GHz speed grade). It has the ports, registers, pin sides
and pin order of the base, and the top module is still ``lae``, so a
netlist or library set can hold only one of the three blocks under that
name. The speed grade is built on the updated kit from its first
synthesis, so its one database holds no banned cell and is extracted with
the raised M2 to M7 capacitance. There is no ECO variant, and the chip
must time the speed grade with the updated kit.

The speed grade is not a drop-in for the base, and the chip must take its
own abstract. Its outline follows the base's rule, a 3:2 rectangle with
the long side east-west at 52% starting utilization, but of its own first
synthesis with ``clk`` at 1.0 ns: 217.836 by 144.99 um (4,034 sites by
537 rows, 31,584.0 um2, run size1g-1), pinned in ``signoff/lae1g.toml`` as
width and height goals. Every pin keeps its edge
and its place in the order of Outline and pins, and the pin positions
must be taken from the speed grade's ``lae_pin_order.csv``, which is read
back from its final layout in the same form as the base's.

========  =================  ==================
Clock     Mode ``func``      Mode ``shift``
========  =================  ==================
``clk``   1.0 ns (1 GHz)     10 ns
``pclk``  10 ns (100 MHz)    10 ns
========  =================  ==================

The port budgets are the base's absolute figures (see Port timing): 0.50 ns
on AXI, 0.56 ns on the descriptor and result ports and 5 ns on APB,
counted from the mean clock arrival at the block's registers. Every AXI,
descriptor and result port is a register at the block's edge. ``rst_n``
must be low for at least 8 ``clk`` cycles and at least 2 ``pclk`` periods,
as for the base, and at 1 GHz the ``pclk`` periods set the length. The
speed grade's throughput is measured at a read latency of 250 ``clk``
cycles (250 ns), and the NoC must accept the same read bursts outstanding
as for the base (see AXI traffic).

``make PRODUCT=lae1g views`` builds the speed grade's hand-off views into
``build/lae1g/views/frozen/``, with the same files as the base's (see
Views): GDS, LEF with the reserved M7 tracks open, Liberty and SPEF at SS,
TT and FF, the final netlist, a standalone SDC for each of the modes
``func`` and ``shift``, and the pin order. The Liberty is timed and the
SPEF extracted with the updated kit and with ``clk`` at 1.0 ns. The clock
insertion delays, the static drop, the scan chain lengths and the
spare-cell figures elsewhere on this page are the base's. The speed
grade's come from its own sign-off run (run signoff-15, release 1.7), and the chip's
clock tree must meet its clock pins with these insertion delays:

==========================================  ==========================
Figure                                      Speed grade
==========================================  ==========================
``clk`` insertion, mean at SS / TT / FF     238.3 / 172.2 / 135.1 ps
``clk`` insertion, registers' range at SS   197.6 to 268.8 ps
``pclk`` insertion, mean at SS / TT / FF    68.9 / 49.7 / 38.9 ps
Port registers from the mean, worst         22.8 ps at SS
Static IR drop                              0.86% (5.99 mV)
Scan                                        16 chains of 867 to 868 flops
Spares                                      75 clusters, 1,275 cells
==========================================  ==========================

A core reset of the minimum length shows in STATUS bit 1 for two
``pclk`` cycles, after ``rst_n`` has risen, so software that polls STATUS
with back-to-back reads can miss it. STATUS bit 2 and PASS_COUNT show
every such reset afterwards.

Estimates
---------

The memories have one typical timing view, which serves every corner, and
their power for the drop analysis is the specification's figure for each
memory. Every timing arc and path through a memory, and the drop, are
therefore estimates in both databases.
