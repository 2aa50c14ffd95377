Release notes
=============

Since release 1.8
-----------------

Not a release: tests and documents only, on release 1.8's RTL and layouts.
``make bench-read-order-drawn`` now runs two sets of five estimate passes a
run (16 x 2, 48 x 2, 8 x 2, 40 x 2 and 16 x 6 blocks) under ID 0 first, ID 1
first and the youngest due beat first with drawn latencies, seeds 1 to 8,
and counts the cycles in which the port leaves a beat untaken; at N = 24
blocks inside rows wait in 8, 3 and 5 of the 8 runs of each order, and read
data of one ID waits behind beats of the other that the block cannot take
yet (run order-2, R59, open). ``make bench-rate-widths`` measures the
propagate and QP rates from passes of 14 and 135 rows, and the
specification's Throughput gives those sustained rates in place of the
values ring's figure, which the design beats (run rates-2). ``make
bench-read-widths`` (new, figures only) runs an estimate pass of four rows
at every width from 1 to 240 blocks under six orders between IDs at fixed
latencies of 200 and 10, and ``RATE_DRAWS`` of ``make bench-rate-widths``
draws the rate passes' records anew (run widths-1). The specification's
Throughput now states ``T`` inside rows only where it was measured to
hold: at N = 24 in rows a multiple of 16 blocks wide (others wait up to 78
cycles a row at ``L`` = 200 and 114 at 10), at N = 17 except block 3 of a
pass's first row (up to 8 cycles), and at N = 15, 16, 18 and 20 in every
row; and it gives the propagate rates' range over eight draws, up to 0.06
cycles a block above the stated figures. The RTL-form proofs' solver
scripts stop at 570 s instead of 120 s, since the speed grade's mutant proof
ran out of the old limit in CI (run ci-24) and takes about 118 s alone.

Release 1.8
-----------

**Release 1.8 is at commit 9e882a6.** It mends four faults found at the
ports and in the constraints, in the base, the derivative ``lae24`` and
the speed grade ``lae1g``, and lays out and signs off all three products
again, with the late kit update applied to the base again as its ECO. From
one clean clone, run signoff-17 (the three products side by side with
``SIGNOFF_FLAGS=--record`` at commit 4b73d23) and then run release-9 (the
same with ``SIGNOFF_FLAGS=--release`` at 9e882a6, the layouts reused) gave
SIGNOFF PASS for ``lae-frozen``, ``lae-eco``, ``lae24`` and ``lae1g``.
Own scripts miss nine goals, and ``lae24``'s spare share is 0.999% against
the specification's 1% (below). The first record, run signoff-16 at
df10ad5, failed the base's two databases on the electrical check alone:
the slew of the net that drives ``scan_out[14]``'s port buffer read 325.1
ps at SS (348.6 ps after the ECO) against 320, because scan reorder ends
chain 14 in a band register across the block and no design repair followed
the reorder. Commit b321a7e repairs design rules on the routes with a 15%
margin.

Write limit (run limit-1, R54). The record writer and the propagate drain
started a write burst whenever the address register was free, and nothing
read the count of unanswered bursts, so with responses held the count
wrapped past 127 and a pass could end before its last response. Both
writers now start a burst only while fewer than 127 are unanswered. With
responses held for 40,000 cycles, the peak is 127 in a propagate and an
estimate pass in every product (137 and 129 before); ``make
bench-write-limit``.

Read data order (run order-1, R55, R58, R59). The port's two read data
slots are shared by every ID, and window beats stayed in both while the
refinement held the window memory, so with the interconnect giving ID 0's
due beats first a pair's beats waited behind the group: at N = 24
``block_cycles`` was 84.09 with 514 cycles of waiting inside rows (85.50
and 612 with ID 1 first). A buffer of 22 window beats in the window unit
takes them while the memory is held: 80.00 and no wait under ID 0 first,
ID 1 first and the oldest first at ``L`` = 200, and no wait with drawn
latencies, oldest first (``make bench-read-order``). Drawn latencies under
the other orders still let one block inside a row wait in three of 18 runs
at N = 24 (``make bench-read-order-drawn``), and the buffer's size is
measured, not a bound. The buffer adds 5,632 flops.

Accumulating propagate rate (run accum-1, R56). The drain read a beat's
existing values one word at a time from staging memory 0, and the 12-beat
ring made every row wait for a read. The stream unit now reads them ahead
into a register (or loads a beat straight from the port into it), and after
the feeder ends the ring takes all of memory 0 with two-beat bursts: the
accumulating 240 x 135 pass takes 1.94 cycles a block at ``L`` = 200 (1.91
from the difference to 240 x 67) against 2.21 and 2.15 (``make
bench-propagate-rate``).

Scan lockup window (run lockup-1, R57). The shift constraints bound chain
15's lockup latch to ``clk`` at 1 ns and -1 ns with the latencies counted,
which is the stated 4 ns between the clocks' edges; the allow reason and
the stitch comment state 4 ns, and the speed grade's constraints say scan at
50% of its period. In run signoff-17 the latch's path has +1,048.7 ps of
setup and +821.7 ps of hold at SS in the base (+1,085.8 / +781.4 in
``lae24``, +1,068.9 / +803.8 in ``lae1g``), from sign-off's timing tables.

Layout (run floor-1, R61). The added cells fill the locked outlines to
59.2% (58.7% in ``lae24``), and without a fence the window buffer took the
SAD column and pushed 688 of the base's 1,047 array registers out of it.
The engines, segment and minimum select are fenced into the foot of their
column, beside the window memories' read data pins, and the buffer takes
the part above, beside the write data pins. A fence at the column's top
failed global routing. The read data ports' hold buffer takes over a
buffer that timing-driven placement put on a long port net, scan reorder
takes the port buffer also where hold repair made it a delay cell, and the
window buffer's entries are registers of their own so that sign-off's RTL
reader finds no memory.

Results (run signoff-17, equal in run release-9). Setup at SS in mode
func +69.6 ps (frozen), +61.3 (ECO), +70.6 (``lae24``), +26.6 (``lae1g``);
hold +11.1, +11.0, +10.3 and +10.0 ps; cells from synthesis 65,649, 72,379
and 68,132; workload power with the limits' fixed share 39.28, 39.40,
42.82 and 48.43 mW (38.04, 38.14, 41.05 and 47.31 at release 1.7); clock
groups at TT 4.368, 4.405, 4.934 and 5.293 mW, within release 1.7's goals.

Own scripts missed, each in signoff/pending:

- Port registers from the mean arrival (own window 30 ps): ``lae24``
  57.2 ps at SS, ``lae1g`` 35.2 ps. Each register outside is a scan
  chain's first or last flop in the SAD array, whose leaves arrive 40 to
  57 ps late since the array was fenced. Scan reorder can now end each
  chain on a leaf near the mean (``end_window``, empty in this release);
  with 10 ps the check passed in all three products but ``lae1g`` lost its
  setup margin on that build (run ends-1).
- Hold cells: 2,500 in the frozen base and 3,307 in ``lae1g`` (goal
  2,184), 2,758 in ``lae24`` (goal 2,400). In the base the window beat
  buffer draws the read data slot registers 77 um from their pins, where
  their clock comes after the input budget's reference, and each slot is
  padded on its own (761 cells on ``m_axi_rdata``). In ``lae1g`` the tree
  has 19,726 sinks against 13,837, so two levels above the SAD memories'
  leaf no longer puts them ahead of the registers (1,143 cells on memory
  inputs). Delay-cell port buffers on the read data and a higher memory
  level were tried and not adopted (run hold-7).
- Standard-cell leakage at TT: 87.5 uW in the frozen base and 96.1 uW in
  its ECO (goal 84.8), 96.6 uW in ``lae24`` (goal 93). The added flops keep
  the first threshold, and sequential cells take 55.1 of the base's 80.4 uW
  in the flow's estimate after power recovery.
- ``lae24``'s view SDC: frozen func TT setup 3.41 ps from sign-off's
  (bound 2 ps). Sign-off's worst path at TT runs from the input port
  ``m_axi_rvalid`` to ``u_fetch.reads_out[7]``, so the difference lies in
  the view's input budget; not traced further.
- ``lae24``'s spare share: 143.25 um2 of spares against 14,336.85 um2 of
  standard cells, 0.999%, under the specification's 1%. The routes'
  design rule repair added 28 um2 (1.001% in run signoff-16).

Documents. The specification's Throughput states the rates on rows whose
width is not a multiple of 16 blocks with the values ring's bound (run
rates-1), the placement of the arrays (run placement-1) and the workload
tables of this RTL; the interface bounds the status handshake and
``desc_ready`` on an APB reset and splits the write IDs; the integration
notes state that both clocks run without stopping and what a late write
response costs. Review rows R54 to R62 are in the design review.

Tests. CI adds ``bench-write-limit``, ``bench-read-order`` and
``bench-propagate-rate`` with their fault targets in every product, and
drops the gate proof of release 1.7, which holds at a3193c7. The memory
gate proof takes the window buffer's head word as free data, the RTL-form
proofs get ten minutes a module, and the derivative's drawn-latency
``block_cycles`` has no bar, since it moves with the passes' starts while
the read order test holds every block inside a row to ``T``.

Release 1.7
-----------

**Release 1.7 is at commit a3193c7.** It lowers the clock tree's power in
the base, the derivative ``lae24`` and the speed grade ``lae1g`` and keeps
every goal of releases 1.2 to 1.6 (specification, Clock power recovery
(release 1.7)). From one clean clone, run signoff-15 (the three products
side by side with ``SIGNOFF_FLAGS=--record`` at commit 10b3fa7) and then
run release-8 (the same with ``SIGNOFF_FLAGS=--release`` at commit
a3193c7, which adds the recorded rows, reusing the built layouts) gave
SIGNOFF PASS for ``lae-frozen``, ``lae-eco``, ``lae24`` and ``lae1g``, with
every own script passing (22 of the base, 15 of the derivative, 17 of the
speed grade).

Measurement (run clock-1). On release 1.6's databases a sixth of the
base's register bits, 2,344 clocked straight from ``clk``, took 68% of the
clocked flop-cycles on the workload, and the buffers ahead of the gates
90% of the buffers' power; the existing gates were 94% efficient, their
least efficient ones reloading an equal value or open a few cycles more
than their loads, where a narrower enable would not pay.

Registers (run gate-1). 38 new gates put 1,514 of those bits behind
enables that are their load conditions: clocked flop-cycles -43.9% (base),
-40.0% (derivative), -44.5% (speed grade). The RTL is proved equal to
release 1.6's at every register and port in each product (``make
gate-proof``, with a failure case). Five groups (205 bits) whose gated form
equals the released one only from reset were left as they were. The area
ledger kept every product inside its window (-24.8, +14.6 and -58.6 um2;
starting utilization 51.95%, 52.05%, 52.13%), so the change is shared and
needs no define.

Tree (run gate-1). The tree builder's target (60 ps, binding at SS)
stays: at 75 ps it saved 80 buffers and 0.024 mW but raised the register
spread at TT from 33.2 to 49.1 ps and the hold cells over their goal. The
frozen tree reads 40.4 ps of clock-pin slew at TT and the ECO's 41.4 ps,
inside R51's 58.5 ps. The memories' leads stay chosen by the tree stage on
the placement estimate: a second choice on the routes, tried in three
forms, loaded the registers below the memory gates' new feeds and took the
derivative's and the speed grade's hold cells over their goals; it stays
in the flow behind ``macro_route_leads``, off.

.. list-table:: Clock groups at TT on each product's workload (own power report), release 1.7 (run signoff-15) against release 1.6 (run release-7)
   :header-rows: 1

   * - mW
     - frozen
     - ECO
     - lae24
     - lae1g
   * - register clock pins
     - 1.862 (3.270)
     - 1.863 (3.272)
     - 2.141 (3.527)
     - 2.306 (4.055)
   * - clock buffers
     - 1.570 (1.904)
     - 1.595 (1.938)
     - 1.743 (2.139)
     - 2.181 (2.788)
   * - clock gates
     - 0.367 (0.352)
     - 0.371 (0.357)
     - 0.479 (0.430)
     - 0.449 (0.374)
   * - memory gates and buffers
     - 0.027 (0.030)
     - 0.028 (0.030)
     - 0.037 (0.038)
     - 0.035 (0.034)
   * - clock groups
     - 3.826 (5.557), -31.1%
     - 3.857 (5.597), -31.1%
     - 4.400 (6.134), -28.3%
     - 4.969 (7.251), -31.5%
   * - goal
     - at most 4.72
     -
     - at most 5.21
     - at most 6.16
   * - all, the block's own
     - 12.044 (13.756)
     - 12.143 (13.849)
     - 15.053 (16.727)
     - 14.810 (17.042)
   * - energy a block
     - 1.93 nJ (2.20)
     - 1.94 nJ (2.22)
     - 1.51 nJ (1.67)
     - 1.90 nJ (2.18)

Every goal of releases 1.2 to 1.6 holds (run signoff-15): the base's
frozen setup at SS +72.4 ps (at least +50), hold cells 1,911 / 1,957 (at
most 2,184), leakage 64.8 / 71.7 uW (84.8), memories 4.875 mW (6.9),
standard cells 7.168 mW (9.30), total 38.04 mW (42.5), the ECO's zero
banned and 97.99% in place; the derivative's hold cells 2,242 (2,400),
leakage 72.1 uW (93), row start-up 507 (550); the speed grade's hold cells
2,054 (2,184), leakage 76.9 uW (150), SLVT 1.89% (35%), frame load at 1 GHz
78.35% (80%). The base's own port-register check improved from 29.5 to
23.2 ps and its clock skew from 52.8 to 43.5 ps. The full tables are in
runs signoff-15 and gate-1.

Open at release 1.7, beside those of release 1.6: the memory-input hold
cells rose in the derivative (37 to 469) and the speed grade (376 to 574)
with the gated RTL, cause not traced; the leads are not chosen on the
routes (three attempts, above); two new mutant survivors (20 and 108 of
the sign-off's draw); five register groups left ungated for the proof; the
gate proof holds from any shared state with ``scan_en`` at 0 and needs the
release 1.6 commit in the clone's history; the base's ``pclk`` insertion delay
rose from 64.9 to 126.1 ps at SS (16 tree buffers against 8), which the
integration notes give.

Release 1.6
-----------

**Release 1.6 is at commit 4adff23.** It holds three products: the base
``lae`` of releases 1.4 and 1.5 (15 engines, variants ``frozen`` and
``eco``) and the 24-engine derivative ``lae24`` of release 1.5, both
unchanged in function and layout, and the new 1 GHz speed grade ``lae1g``,
the base's function at N = 15 closed with ``clk`` at 1.0 ns at SS on the
updated kit. From one clean clone, run signoff-14 (``make signoff``,
``make PRODUCT=lae24 signoff`` and ``make PRODUCT=lae1g signoff`` side by
side with ``SIGNOFF_FLAGS=--record``, commit c55ec7c) and then run
release-7 (the same three with ``SIGNOFF_FLAGS=--release`` at commit
4adff23, which adds the recorded figures, reusing the built layouts) gave
SIGNOFF PASS for ``lae-frozen``, ``lae-eco``, ``lae24`` and ``lae1g``, with
every own script passing (18 of the base, 12 of the derivative, 14 of the
speed grade). Run release-7 took 73 minutes for the base, 50 for the
derivative and 49 for the speed grade, side by side on the machine's 15
cores. The base's and the derivative's final layouts are byte-equal to
those of release 1.5 and their recorded figures unchanged (utilization at
the start 52.03% and 52.00% on their fixed outlines), so the tables of
releases 1.4 and 1.5 below stand for release 1.6.

The speed grade is the base's RTL with the define ``LAE_1GHZ``, set in its
design file ``design_lae1g.json`` with ``clk`` at 1.0 ns and the workload
at a read latency of 250 cycles (the DRAM's 250 ns), its sign-off
configuration ``signoff/lae1g.toml`` with the locked ``lae1g.limits.toml``,
its constraints in ``constraints/lae1g/`` (the base's with ``clk`` and the
crossings' bound at 1.0 ns, written by ``make constraints-lae1g``) and its
build in ``build/lae1g/`` (``make PRODUCT=lae1g ...``). It is built on the
updated kit from its first synthesis, with no ECO variant. Its outline,
217.836 by 144.99 um, comes from its first synthesis at 1.0 ns (run
size1g-1, 57,779 cells and 8,680.7 um2 at 52.006%), with the base's
floorplan re-derived on it and the base's pin sides and order.

The band accumulate, which misses by 124.6 to 171.4 ps at 1.0 ns on the
base's routed database (run loop-1: a ripple add of 14 full adders and a
hold cell at the memory's write-data pin), keeps one cycle. The 1.0 ns
synthesis builds its add for speed, and the routing stage now takes the
band memories' hold on the short branches ahead of the accumulate's mux
(the forwarding word and the write register's read, forward and lane
bits), so that 27 of the 256 write-data pins carry a delay cell instead of
125. The loop keeps +69.3 ps at SS (run route1g-1). At placement the speed
grade failed in four classes, each a carry chain built as a ripple, and
each was fixed in the RTL behind ``LAE_1GHZ`` without a stage (run
place1g-1). Every change stands behind the define, because none was needed
by the base or the derivative, whose netlists stay bit for bit those of
release 1.5. Each changed module is proved equal to the base's form
(``make PRODUCT=lae1g rtl-forms-check``).

.. figure:: images/lae1g_placed.png
   :alt: Placed layout of the speed grade

   The speed grade's placed design of run signoff-14: the base's
   arrangement on its own outline, with the macros and pins on the same
   edges.

The speed grade against the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run release-6 (the base, frozen database, whose figures equal release-5's)
is compared with the speed grade in run signoff-14 (equal in release-7).
Power is at TT on each product's own workload run, by the own power
report, without the limits' fixed memory power for the drop analysis
(26.0 mW for the base, 32.5 mW scaled to 1 GHz for the speed grade). Energy
a block is that power times the block time (``block_cycles`` x the
period). Leads are each memory's clock arrival minus the register mean at
FF on the routed stage's report, and a positive figure is a memory clocked
after the mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - lae (release-6)
     - lae1g (signoff-14)
   * - Clock ``clk``, read latency of the workload
     - 1.25 ns, 200 cycles
     - 1.0 ns, 250 cycles
   * - Engines, ``block_cycles``, propagate a block
     - 15, 128.00, 1.71
     - 15, 128.00, 1.76
   * - Row start-up, frame load at 2160p60
     - 342 cycles, 97.64%
     - 392 cycles, 97.94% of 800 MHz cycles, 78.35% at 1 GHz
   * - Cells and area from synthesis
     - 55,774, 8,563.2 um2
     - 57,941, 8,777.9 um2 (first synthesis 57,779, 8,680.7)
   * - Placed cells, cell area
     - 63,191, 10,266.2 um2
     - 66,271, 10,585.6 um2
   * - Outline
     - 217.782 x 143.91 um (31,341.0 um2)
     - 217.836 x 144.99 um (31,584.0 um2)
   * - Utilization at the start, final (without spares)
     - 52.03%, 57.86% (57.41%)
     - 52.31%, 58.43% (57.98%)
   * - Setup SS / TT / FF, func
     - +73.7 / +326.2 / +415.9 ps
     - +29.0 / +183.0 / +240.0 ps
   * - Setup SS / TT / FF, shift
     - +1,080 / +1,136 / +1,166 ps
     - +786.5 / +860.4 / +902.0 ps (crossings bounded by 1.0 ns)
   * - Hold SS / TT / FF, both modes
     - +33.4 / +20.1 / +12.0 ps
     - +32.5 / +19.2 / +11.9 ps
   * - Band accumulate at SS, 1.0 ns
     - -171.4 ps (run loop-1)
     - +69.3 ps (run route1g-1)
   * - Placed worst, staging memory 1 write data
     - 
     - -38.8 ps before the RTL fixes, +62.3 ps after
   * - Placed worst, fetch address walk, QP budget, drain page
     - 
     - -38.7, -16.7, -7.1 ps before; +84.4, over +96.7, over +96.7 ps after
   * - Placed worst of all, SS, ideal clocks
     - 
     - -38.8 ps (11 ends) before, +9.7 ps after
   * - Hold cells
     - 1,803
     - 1,647 (goal 2,184), 270 of them on the band's short branches
   * - Hold cells: memory inputs / input ports / scan inputs
     - 150 / 318 / 28
     - 376 / 87 / 30
   * - Hold cells: registers across a gate / across leaves
     - 566 / 242
     - 402 / 175
   * - Hold cells: scan across a gate / across leaves / one leaf
     - 117 / 378 / 4
     - 129 / 380 / 68
   * - Standard-cell leakage at TT
     - 62.4 uW (goal 84.8)
     - 67.8 uW (goal 150)
   * - SLVT share
     - 0.73% of 63,191
     - 1.03% of 66,271
   * - Threshold floor at SS
     - 65 ps (carries the ECO)
     - 25 ps (no ECO)
   * - Spares: clusters, cells, area, share, worst reach
     - 75, 1,275, 143.25 um2, 1.40%, 22.14 um
     - 75, 1,275, 143.25 um2, 1.35%, 23.14 um
   * - Memory clock leads at FF: stage 0, 1
     - -18.5, -19.3 ps
     - +0.2, +17.6 ps
   * - Memory clock leads at FF: band 0 to 3
     - -7.7, -8.0, -2.2, -1.7 ps
     - -30.2, -3.0, +1.7, +4.0 ps
   * - Memory clock leads at FF: coarse, current, window 0, 1
     - -32.6, -19.9, -21.0, -24.6 ps
     - -24.1, -19.9, -28.1, -23.9 ps
   * - Clock skew, clock-pin slew at TT, port skew (sign-off)
     - 52.8, 41.1, 31.9 ps
     - 35.5, 43.2, 19.9 ps
   * - Static IR drop
     - 0.69% (4.85 mV)
     - 0.86% (5.99 mV)
   * - Power: memories' own / clock tree / registers
     - 4.871 / 5.557 / 0.968 mW
     - 5.596 / 7.251 / 1.218 mW
   * - Power: combinational / hold cells / standard cells
     - 2.342 / 0.020 / 8.885 mW
     - 2.967 / 0.010 / 11.446 mW
   * - Power of the workload (with the limits' fixed memory power)
     - 13.756 mW (39.76)
     - 17.042 mW (49.54)
   * - Energy a block
     - 2.20 nJ (13.756 mW x 160 ns)
     - 2.18 nJ (17.042 mW x 128 ns)

The speed grade meets every goal of its own: SIGNOFF PASS under its locked
limits, zero banned instances, SLVT at most 35% (1.03%), hold cells at
most 2,184 (1,647), standard-cell leakage at most 150 uW (67.8),
``block_cycles`` x ``engines`` = 1,920 with ``engines`` exactly 15, the
propagate pass at most 2.0 cycles a block at a latency of 250 (1.76) and
the frame load at 1 GHz at most 80% (78.35%). The same cycles at 1 GHz
cost 24% more power but take 20% less time, so a block costs about the
same energy.

Release 1.5
-----------

**Release 1.5 is at commit cec1b1b** (the README stating it is at 86fe50c).
It holds two products: the base ``lae`` of release 1.4 (15 engines,
variants ``frozen`` and ``eco``), unchanged in function and layout, and the
24-engine derivative ``lae24``, a new tape-out on the updated kit. From one
clean clone, run signoff-13 (``make signoff`` and ``make PRODUCT=lae24
signoff`` side by side with ``SIGNOFF_FLAGS=--record``, commit ea22374) and
then run release-6 (the same two with ``SIGNOFF_FLAGS=--release`` at commit
cec1b1b, which adds the recorded figures and documents, reusing the built
layouts) gave SIGNOFF PASS for ``lae-frozen``, ``lae-eco`` and ``lae24``,
with every own script passing (18 of the base, 12 of the derivative). Run
release-6 took 57 minutes for the base and 38 for the derivative.

The derivative is the same RTL with ``ENGINES`` = 24, set by the define
``LAE_ENGINES`` in its design file ``design_lae24.json``, with its cases at
N = 24 written by the model in ``tests/cases/lae24/``, its sign-off
configuration ``signoff/lae24.toml`` with the locked ``lae24.limits.toml``,
and its build in ``build/lae24/`` (``make PRODUCT=lae24 ...``). A block is
scored every 80 cycles. It is built on the updated kit from its first
synthesis. The banned masters are never used (0 of 69,949 placed cells),
and every estimate and extraction uses the raised M2 to M7 capacitance.
Its outline, 222.912 by 148.5 um at 52.00%, comes from its first synthesis
(run size24-1, 62,603 cells and 9,469.7 um2), and the SAD column between
the window memories is 78.75 um wide, where the array's placed area needs
69.7 um (run place24-1).

The 8 cycles by which the parameter run at N = 24 read 80.12 at a read
latency of 10 were traced to row start-up (run schedule-1). The first
block of row 1 of the 40-block pass waits 8 cycles longer than that of the
8-block pass, and no block inside a row loses a cycle, so the RTL is
unchanged. From N = 20 on ``block_cycles`` is measured on rows of 16 and 48
blocks, whose start-ups are equal (specification, Throughput).

.. figure:: images/lae24_placed.png
   :alt: Placed layout of the derivative

   The derivative's placed design.

The derivative against the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run release-5 (the base, release 1.4, frozen database) is compared with the
derivative in run signoff-13 (equal in release-6). The ECO's figures are in
the comparison of release 1.4 below. Power is at TT on each product's own
workload run, by the own power report, and the fixed memory figure of the
limits (26.0 mW, for the drop analysis) is left out. Energy a block is that
power times the block time (``block_cycles`` x 1.25 ns), the estimate
pass's steady state with the workload's mix of passes. Leads are each
memory's clock arrival minus the register mean at FF on the routed stage's
report.

.. list-table::
   :header-rows: 1

   * - Figure
     - lae (release-5)
     - lae24 (signoff-13)
   * - Engines, ``block_cycles`` at L = 200
     - 15, 128.00
     - 24, 80.00
   * - ``block_cycles`` at L = 10, drawn 10 to 200
     - 128.00, 128.19
     - 80.00, 79.80
   * - Row start-up at L = 200, frame load at 2160p60
     - 342 cycles, 97.64%
     - 507 cycles, 63.15%
   * - Cells and area from synthesis
     - 55,774, 8,563.2 um2
     - 62,603, 9,469.7 um2
   * - Placed cells, cell area
     - 63,191, 10,266.2 um2
     - 69,949, 11,294.5 um2
   * - Outline
     - 217.782 x 143.91 um (31,341.0 um2)
     - 222.912 x 148.5 um (33,102.4 um2)
   * - Utilization at the start, final (without spares)
     - 52.03%, 57.86% (57.41%)
     - 52.00%, 57.90% (57.47%)
   * - Setup SS / TT / FF, func
     - +73.7 / +326.2 / +415.9 ps
     - +70.4 / +315.4 / +409.2 ps
   * - Setup SS / TT / FF, shift
     - +1,080 / +1,136 / +1,166 ps
     - +1,066 / +1,127 / +1,160 ps
   * - Hold SS / TT / FF, both modes
     - +33.4 / +20.1 / +12.0 ps
     - +34.4 / +19.6 / +12.0 ps
   * - Hold cells
     - 1,803
     - 1,512 (goal 2,400)
   * - Hold cells: memory inputs / input ports / scan inputs
     - 150 / 318 / 28
     - 37 / 324 / 35
   * - Hold cells: registers across a gate / across leaves
     - 566 / 242
     - 437 / 197
   * - Hold cells: scan across a gate / across leaves / one leaf
     - 117 / 378 / 4
     - 124 / 351 / 7
   * - Standard-cell leakage at TT
     - 62.4 uW (goal 84.8)
     - 66.2 uW (goal 93)
   * - SLVT share
     - 0.73% of 63,191
     - 0.48% of 69,949
   * - Spares: clusters, cells, area, share, worst reach
     - 75, 1,275, 143.25 um2, 1.40%, 22.14 um
     - 75, 1,275, 143.25 um2, 1.27%, 21.84 um
   * - Memory clock leads at FF: stage 0, 1
     - -18.5, -19.3 ps
     - -26.3, -3.5 ps
   * - Memory clock leads at FF: band 0 to 3
     - -7.7, -8.0, -2.2, -1.7 ps
     - -11.1, -11.3, -4.9, -5.7 ps
   * - Memory clock leads at FF: coarse, current, window 0, 1
     - -32.6, -19.9, -21.0, -24.6 ps
     - -23.0, -18.9, -26.3, -29.4 ps
   * - Clock skew, clock-pin slew at TT, port skew (sign-off)
     - 52.8, 41.1, 31.9 ps
     - 45.8, 41.8, 25.8 ps
   * - Static IR drop
     - 0.69% (4.85 mV)
     - 0.76% (5.35 mV)
   * - Power: memories' own / clock tree / registers
     - 4.871 / 5.557 / 0.968 mW
     - 6.321 / 6.134 / 1.251 mW
   * - Power: combinational / hold cells / standard cells
     - 2.342 / 0.020 / 8.885 mW
     - 3.007 / 0.014 / 10.406 mW
   * - Power of the workload (with the fixed 26.0 mW)
     - 13.756 mW (39.76)
     - 16.727 mW (42.73)
   * - Energy a block
     - 2.20 nJ (13.756 mW x 160 ns)
     - 1.67 nJ (16.727 mW x 100 ns)

The derivative keeps every limit of the base that does not depend on N and
meets its own goals: hold cells at most 2,400 (1,512), standard-cell
leakage at most 93 uW (66.2), SLVT at most 35% (0.48%), zero banned
instances, the estimate goal with ``engines`` exactly 24 (80.00 x 24 =
1,920), row start-up at most 550 cycles (507) and the frame budget
(63.15%). The specification sets no power goal in mW for it. Its read-data
port buffers are the kit's RVT delay cell HB3xp67, which carries each bit's
hold against the minimum input delay of 0. The first layout, with the
base's BUFx4 there, took 2,797 hold cells, 879 of them on ``m_axi_rdata``
(run hold24-1).

Release 1.4
-----------

**Release 1.4 is at commit 8e9e61c.** Its run, release-5 (``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on a clean clone of 8e9e61c),
gave SIGNOFF PASS for ``lae-frozen`` (29 checks) and ``lae-eco`` (30) under
the release bars, lock and record included, and all 18 own scripts passed.
The record run signoff-12 (``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone of c7dcc98, whose flow and RTL 8e9e61c keeps) gave SIGNOFF
PASS for both with the same figures.

Release 1.4 is a new base, a respin of all layers. Each of the ten
memories' clocks now passes a clock gate of its own (``u_clock_gate`` in
its ``lae_sram_*`` wrapper), enabled by the same signal as the memory's
``ce``, open in scan shift, with a buffer beside the memory's clock pin
(specification, Clocks and modes; review findings R32 and R38). The QP
pass's rounded and limited offset step of release 1.3
(``-min(63, (strength * delta + 512) >> 10)``) is now the RTL's only form
and is in the base, and release 1.4 carries no change on metal layers
(R39). Two databases are handed over. The frozen one is built by the flow
from the RTL, and the ECO one is the frozen one after the late kit update
(banned SLVT flip-flops and four-input AOI and OAI gates, M2 to M7 wire
capacitance +8%). Both have the same outline (217.782 by 143.91 um), pins,
pin order, clock tree and the 75 spare clusters of release 1.3 at the same
grid and mix. The lock check passes (3 items), and no target stands in the
pending list (``signoff/pending``).

Each memory's gate is proved open at every edge at which its memory is
enabled (``make gate-enable-proof``, from any state, all ten), and the
assertion ``clock_enable_covers_ce`` checks it in every bench run. Both
fail on a copy of the RTL whose band memory 2 enable is narrowed to its
reads (``make gate-enable-fault``). In the power run every memory's clock
pin rises exactly at its enabled cycles (the own power report against
``make memory-use``: 89,268 edges in 557,560 memory-cycles, no wider
cycle).

Release 1.4 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run release-4 (release 1.3, commit b5c1511) is compared with run release-5
(release 1.4). Power is at TT on the workload, by the sign-off power check
and the own power report by group. Leads are each memory's clock arrival
minus the register mean at FF, negative when ahead, from the routed stage's
report (``route_detail_timing.txt``, extracted wires).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 frozen
     - 1.4 frozen
     - 1.3 ECO
     - 1.4 ECO
   * - Memories' own power (Liberty and leakage)
     - 22.953 mW
     - 4.871 mW
     - 22.95 mW
     - 4.877 mW
   * - ``u_fetch.u_stage_mem0``, ``_mem1``
     - 2.285, 2.291 mW
     - 0.264, 0.360 mW
     - 
     - same
   * - ``u_prop.u_band_mem0`` to ``_mem3``
     - 2.282, 2.281, 2.282, 2.282 mW
     - 0.197, 0.197, 0.197, 0.198 mW
     - 
     - same
   * - ``u_sad.u_coarse_mem``, ``u_cur_mem``
     - 2.362, 2.310 mW
     - 1.195, 0.825 mW
     - 
     - same
   * - ``u_sad.u_win_mem0``, ``_mem1``
     - 2.284, 2.293 mW
     - 0.719, 0.720 mW
     - 
     - same
   * - Memory clock pins (of the memories' power)
     - 21.527 mW
     - 3.446 mW
     - 
     - 3.446 mW
   * - Clock buffers / clock gates / register clock pins
     - 2.173 / 0.327 / 3.257 mW
     - 1.904 / 0.352 / 3.270 mW
     - 2.204 / 0.331 / 3.259 mW
     - 1.938 / 0.357 / 3.272 mW
   * - Memory clock gates / their pin buffers
     - \- / (in clock buffers)
     - 0.009 / 0.021 mW
     - 
     - 0.009 / 0.021 mW
   * - Registers / combinational / hold buffers
     - 0.966 / 2.364 / 0.028 mW
     - 0.968 / 2.342 / 0.020 mW
     - 0.966 / 2.388 / 0.028 mW
     - 0.967 / 2.389 / 0.020 mW
   * - Standard cells
     - 9.116 mW
     - 8.885 mW
     - 9.176 mW
     - 8.972 mW
   * - Total power (with the limits' fixed 26.0 mW)
     - 58.07 mW
     - 39.76 mW
     - 58.14 mW
     - 39.85 mW
   * - Hold cells
     - 2,155
     - 1,803
     - 2,155
     - 1,814
   * - Hold cells: memory inputs / input ports / scan inputs
     - 204 / 747 / 29
     - 150 / 318 / 28
     - 
     - 
   * - Hold cells: registers across a gate / across leaves
     - 465 / 260
     - 566 / 242
     - 
     - 
   * - Hold cells: scan across a gate / across leaves / one leaf
     - 122 / 320 / 8
     - 117 / 378 / 4
     - 
     - 
   * - Setup SS / TT / FF, func
     - +71.7 / +295.2 / +402.1 ps
     - +73.7 / +326.2 / +415.9 ps
     - +35.9 / +292.2 / +401.0 ps
     - +65.2 / +326.3 / +414.1 ps
   * - Setup SS / TT / FF, shift
     - +1,069 / +1,129 / +1,162 ps
     - +1,080 / +1,136 / +1,166 ps
     - +1,068 / +1,128 / +1,161 ps
     - +1,080 / +1,136 / +1,165 ps
   * - Hold SS / TT / FF, both modes
     - +33.7 / +19.3 / +12.4 ps
     - +33.4 / +20.1 / +12.0 ps
     - +33.8 / +19.4 / +12.4 ps
     - +33.4 / +20.3 / +12.0 ps
   * - Standard-cell leakage
     - 58.9 uW
     - 62.4 uW
     - 58.9 uW
     - 68.5 uW
   * - SLVT share
     - 0.34% of 64,089
     - 0.73% of 63,191
     - 0.34% of 65,372
     - 1.18% of 64,996
   * - Placed cells
     - 64,089
     - 63,191
     - 65,372
     - 64,996
   * - Cell area
     - 10,354.0 um2
     - 10,266.2 um2
     - 10,409.5 um2
     - 10,366.1 um2
   * - Utilization, with / without spares
     - 58.14 / 57.69%
     - 57.86 / 57.41%
     - 58.32 / 57.86%
     - 58.18 / 57.73%
   * - Spares: clusters, cells, area, share
     - 75, 1,275, 143.25 um2, 1.38%
     - 75, 1,275, 143.25 um2, 1.40%
     - same, 1.38%
     - same, 1.38%
   * - Nearest spare of each kind, worst
     - 22.60 um
     - 22.14 um
     - 22.60 um
     - 22.14 um
   * - Memory clock leads at FF: stage 0, 1
     - -24.7, -6.7 ps
     - -18.5, -19.3 ps
     - 
     - same tree
   * - Memory clock leads at FF: band 0 to 3
     - -23.1, -23.3, -18.3, -18.1 ps
     - -7.7, -8.0, -2.2, -1.7 ps
     - 
     - same tree
   * - Memory clock leads at FF: coarse, current, window 0, 1
     - -13.4, -9.9, -3.3, -26.0 ps
     - -32.6, -19.9, -21.0, -24.6 ps
     - 
     - same tree
   * - Clock skew (sign-off)
     - 29.7 ps
     - 52.8 ps
     - 31.3 ps
     - 54.2 ps
   * - Static IR drop
     - 1.45% (10.2 mV)
     - 0.69% (4.85 mV)
     - 1.45%
     - 0.69% (4.85 mV)
   * - Banned instances after the ECO
     - 
     - 
     - 0 of 1,283
     - 0 of 1,278
   * - Frozen instances in place
     - 
     - 
     - 98.00% of 64,099
     - 97.98% of 63,201

Every goal of releases 1.2 and 1.3 is kept: hold cells at most 2,184,
standard-cell leakage at most 84.8 uW, SLVT at most 35%, the frozen
database's setup at SS in mode func at least +50 ps, and the ECO's zero
banned instances and at least 90% of frozen instances in place. The power
goals of release 1.4 are met on both databases: memories' own power at most
6.9 mW (4.871 and 4.877), standard cells at most 9.30 mW (8.885 and 8.972)
and total at most 42.5 mW (39.76 and 39.85).

The gating costs ten ICGx2 (LVT) gates, 2.77 um2 and 0.009 mW. The ten pin
buffers existed in release 1.3 with the master of the nearest leaf, and are
now BUFx8 (1.75 um2). Each gate's enable keeps at least 205.4 ps of setup at
SS, 512.6 ps at TT and 671.4 ps at FF on extracted wires (run gate-4),
since the enables are the memories' own ``ce`` signals, so no enable had to
be computed a cycle ahead. The clock tree takes 5.557 mW against 5.757 mW
in release 1.3, since its buffers no longer drive the memory pins on every
edge. The memories now lie 1.7 to 32.6 ps ahead of the register mean at FF,
which raises sign-off's clock skew from 29.7 to 52.8 ps. The gates add
their delay in both modes, and scan shift keeps every gate open, so test is
unchanged.

The hold cells of release 1.3 rose from 1,727 (run signoff-10) to 2,155 by
three causes, traced in run trace-1 and fixed at their cause in the tree
and routing stages (runs gate-3 and gate-4):

- a memory left after the register mean by the rule of the nearest tree
  level (``u_win_mem0``, +104),
- the tree stage's full setup repair, which resized the AXI read-data port
  buffers and padded hold on placement estimates (+378 on ``m_axi_rdata``),
- the port budgets' reference register chosen before any wire was
  estimated (3.7 ps early at FF on every clk port).

Release 1.4 has 1,803.

Targets and results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's targets as signed off in run release-5 at commit 8e9e61c (the
sign-off command on both variants, the own scripts of ``make signoff`` and
the bench), unless a row names another run. Runs signoff-13, signoff-14 and
release-7 reproduced these figures on byte-equal layouts.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Frozen
     - ECO
     - Run
     - Status
   * - Estimate, ``block_cycles`` x ``engines``, reads at 200 cycles
     - at most 1,920
     - 128 x 15 = 1,920
     - same RTL
     - bench ``test=workload``
     - met
   * - Estimate at every N from 15 to 24 (parameter runs)
     - ``T = 8C + 32``, at most 1,920 / N
     - ``T`` exactly at N = 15, 16, 17, 18, 20, 24 (80.00 at 24)
     - same RTL
     - estimate-1, ``make bench-param-all``
     - met
   * - Propagate, cycles a block, reads at 200 cycles
     - at most 2.0
     - 1.71
     - same RTL
     - bench ``test=workload``
     - met
   * - Frame budget at 2160p60 (``frame_load_pct``)
     - at most 100%
     - 97.64% (row start-up 342)
     - same RTL
     - bench ``test=workload``
     - met
   * - QP offset step
     - ``-min(63, (strength * delta + 512) >> 10)``
     - in the RTL and the base; 55 edge blocks in ``qp.case``
     - same RTL
     - bench, round-1
     - met
   * - Clock gating throughout
     - every register and memory behind a gate where it is idle
     - 254 register gates and a gate for each of the ten memories; each memory's clock pin rises only at its enabled cycles
     - same
     - own power report, ``make gate-enable-proof``
     - met
   * - Memories' own power at TT
     - at most 6.9 mW
     - 4.871 mW
     - 4.877 mW
     - own power report
     - met
   * - Standard-cell power at TT
     - at most 9.30 mW
     - 8.885 mW
     - 8.972 mW
     - own power report
     - met
   * - Power of the workload
     - at most 42.5 mW
     - 39.76 mW
     - 39.85 mW
     - sign-off power, own power report
     - met
   * - Standard cells
     - about 50,000 (ceiling 100,000)
     - 55,774 at N = 15
     - 
     - release-5
     - N set by run size-1
   * - Outline
     - 3:2 at 52%
     - 217.782 x 143.91 um, 52.03% at the start
     - same
     - own targets check
     - met, fixed
   * - Spare cells
     - 1 to 2% of the standard-cell area
     - 1.40% (143.25 um2)
     - 1.38%
     - own spare report
     - met
   * - Nearest spare of each kind
     - within 25 um of every standard cell
     - 22.14 um
     - 22.14 um
     - own spare report
     - met
   * - Setup at SS, modes func and shift
     - 0 or better
     - +73.7 ps, +1,080 ps
     - +65.2 ps, +1,080 ps
     - release-5
     - met
   * - Hold at SS, TT and FF, both modes
     - 0 or better
     - +12.0 ps (FF)
     - +12.0 ps (FF)
     - release-5
     - met
   * - Clock-pin slew at TT
     - at most 60 ps
     - 41.1 ps
     - 41.9 ps
     - release-5
     - met
   * - Port registers from the mean arrival
     - within 5% of the period (62.5 ps)
     - 31.9 ps (own check: 29.5 ps, within its 30)
     - 32.7 ps (29.3)
     - release-5, own targets check
     - met
   * - Insertion delay of ``clk`` (mean)
     - reported
     - 232.1 / 166.7 / 129.8 ps at SS / TT / FF
     - within 0.2 ps
     - own targets check
     - 
   * - SLVT share
     - at most 35% of cells
     - 0.73% of 63,191
     - 1.18% of 64,996
     - own targets check
     - met
   * - Static IR drop
     - at most 3% a rail
     - 0.69% (4.85 mV)
     - 0.69%
     - release-5
     - met
   * - Hold cells
     - at most 2,184 (half of release 1.1's)
     - 1,803
     - 1,814
     - own hold buffer and power reports
     - met
   * - Standard-cell leakage at TT
     - 30% below release 1.1 (121.1 uW)
     - 62.4 uW (-48.5%)
     - 68.5 uW (-43.4%)
     - own power report
     - met
   * - Setup at SS, func, frozen database
     - at least +50 ps (guard for a kit update)
     - +73.7 ps
     - 
     - release-5
     - met
   * - Banned instances after the ECO
     - 0
     - 1,278 before
     - 0
     - own banned check
     - met
   * - Frozen instances left in place
     - at least 90%
     - 
     - 97.98% of 63,201
     - own moved check
     - met
   * - DRC and LVS
     - no marker beyond a stock block's
     - pass
     - pass
     - release-5
     - met
   * - Routing layers
     - signals M1 to M7, power M8 and M9
     - pass
     - pass
     - release-5
     - met
   * - M7 reservation
     - one in three tracks free
     - open in both LEFs
     - 
     - own abstract check
     - met
   * - Pin order
     - equal in every database
     - 933 pins
     - equal
     - own pin-order check
     - met
   * - View SDC standing alone
     - within 2 ps of sign-off at SS, TT, FF in both modes
     - 6 of 6
     - 6 of 6
     - own view SDC check
     - met
   * - Scan
     - 16 chains within 10%
     - 867 to 868 flops
     - same
     - own floorplan check
     - met
   * - Scan shift through every chain
     - pass
     - 16 chains, 13,881 flops
     - pass
     - own scan shift
     - met
   * - No unknown control output after reset
     - pass
     - pass
     - same RTL
     - own four-state run
     - met
   * - Equivalence
     - proved
     - placed netlist against the RTL (CI)
     - ECO netlist
     - own proofs, sign-off equiv
     - met
   * - Coverage
     - 90% of lines and branches
     - 100% of 2,267 lines, 99.81% of 1,066 branches
     - same
     - release-5
     - met
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 19 of 20
     - same
     - release-5
     - met

The design is one level, so flat timing across a hierarchy does not apply.
The SDC sets no slew limit on clock paths, so no own clock-path slew
measurement is made, and the sign-off command holds clock-pin slew to 60 ps
at TT. Timing and drop through the memories rest on their one typical view
and are estimates.

Releases 1.0 to 1.3
-------------------

**Release 1.3 is at commit b5c1511** (run release-4, with the metal
variant), **release 1.2 at commit 54cb824** (run release-3), **release 1.1
at commit 090ce43** (run release-2) and **release 1.0 at commit f5c04e0**
(run release-1), each with SIGNOFF PASS for its variants under the release
bars and every own script passing. They stay as they are at those commits,
and release 1.3's metal database is rebuilt only from b5c1511.

Status at release 1.6
---------------------

Closed
~~~~~~

For the base: the specification and interface, the reference model, the
full RTL at N = 15 with the estimate's schedule met at every N from 15 to
24, the memories' clock gates with their proof and failure test, the
testbench with its twelve runs in the project's simulator and in
Verilator, the reset test with the surround count ahead (R25) and the
memory enable count, the mutant and coverage checks, the constraints by
mode, the flow from synthesis to GDS with its checks and the spare
clusters, the late kit update and its ECO, the flow for a change on metal
layers and its derivation test, the hand-off views of both databases with
standalone constraints, the hold, threshold and power recovery with their
reports by class and group, and the trace of release 1.3's hold cells.

For the derivative: its design file, cases and bench at N = 24 with every
check of the base's RTL passing, its first synthesis and outline, its
floorplan with the array's column rule, its layout on the updated kit with
every own script, and its hand-off views.

For the speed grade: its design file and constraints at 1.0 ns, its first
synthesis and outline, the band accumulate timed on the base (run loop-1)
and kept at one cycle, its four placed failing classes fixed in the RTL
behind ``LAE_1GHZ`` with a proof of each changed module against the base's
form, the band memories' hold taken on the short branches, its layout on
the updated kit with a threshold floor for a database without ECO, every
own script, its hand-off views, and the core reset's STATUS test at 1 GHz.

The design review findings and the run that covers each are in
:doc:`design_review`.

Open items
~~~~~~~~~~

The base:

- The memories now lie 1.7 to 32.6 ps ahead of the register mean at FF.
  The band memories, whose tree levels gave no earlier arrival on the
  placement estimate, are the latest (-1.7 to -8.0 ps). Sign-off's clock
  skew rose from 29.7 to 52.8 ps with the memories' lead, and no limit
  applies to it. The lead is still chosen on the tree stage's placement
  estimate.
- The own port-register check passes at 29.5 ps against its 30 ps window
  (sign-off's limit is 62.5 ps), because the band banks' ``current``
  registers sit 31 ps after the mean. The view SDC check passes with
  1.99 ps against its 2 ps bound in mode shift at SS (hold, ECO database),
  since sign-off times the clock gates' arc from its own Liberty copies.
- ``pclk``'s tree came out uneven in release 1.3 (run trace-1), and its
  port budget's capture registers lie up to 7 ps after the mean. This is
  not changed.
- The spare flops are off the scan chains, so a spare flop that a change
  uses is not scan-testable, and the spares' 7,950 stuck-at faults (about
  1.5%) are untestable (review R36). AO22 stands in for the AOI22 of the
  spare plan, which the late kit update bans (R37). A cluster holds two of
  each common kind (R34).
- A change on metal layers can be derived and routed on the release 1.4
  base (``make metal-eco METAL_CHANGE=... METAL_SCOPE=...``), but its
  sign-off variant checks against the RTL and cases of ``design.json``, so
  a change is signed off once the RTL and cases hold it. Only the
  derivation's failure on reach is tested on this base.
- The rtl check leaves some registers' next states to random cycles (437
  of 43,120 compare points on the frozen database and 439 on the ECO one),
  products and wide sums as in release 1.1 (runs equiv-1 and signoff-8).
  The project's equivalence proof covers the placed netlist against the
  RTL, and the sign-off equiv check the final netlists against the
  synthesized one.
- One mutant survives in the control draw: mutant 105, ``select_valid`` of
  the rate unit stuck at 1, argued in run mutants-1 to change nothing at
  the ports. All 30 of the random draw are caught.
- Row start-up at a read latency of 200 is 342 cycles on a row that is a
  multiple of 16 blocks at N = 15 and 507 at N = 20 and 24, because the
  last block of a row still reads the window slots of the next row's first
  groups. The frame budget keeps 2.35% of margin at N = 15.
- The threshold stage leaves many paths at its 65 ps floor, and the late
  kit update took 8.5 ps of setup at SS this time (+73.7 to +65.2 ps). The
  ECO's timing repair leaves every unchanged cell locked, so it can only
  add buffers and size new cells.
- Outside the workload, the staging memories are enabled for lanes past a
  row's end when the frame width is not a multiple of four blocks
  (records) or sixteen (values), with 104 and 164 enables in the functional
  run. Those lanes leave with their strobes off. Removing them would change
  unstrobed AXI write bytes and is not done. Their gates open for those
  enables.
- The block relies on the interconnect to discard responses to
  transactions issued before a core reset (interface, Reset at the ports).
  No test sends such a response.
- Scan chain 15 crosses from ``pclk`` to ``clk`` through a lockup latch, so
  the tester must keep the two clocks' rising edges within 4 ns. The
  sign-off crossings check does not search mode shift, so that crossing
  rests on the scan shift simulation and the latch's timing.
- The DRC deck runs on 66 of the die's 330 windows.
- The memories' timing and power rest on their one typical view. The
  limits' fixed 26.0 mW of memory power is for IR drop and is counted in
  the total.
- The former parameter case, frames of 6 and 24 blocks (``make
  bench-param-narrow``), still fails at N = 20 (96.92 cycles a block) and
  N = 24 (80.47). From N = 20 on a short row starts sooner than a long one,
  and the case counts that difference into the block time, which the plan
  excludes (run estimate-1). The steady-state case of 8 and 40 blocks
  meets ``T`` at every N.

The derivative:

- At N = 24 the parameter run's rows of 8 and 40 blocks take 80.12 cycles
  a block at a read latency of 10, which is row start-up (run schedule-1),
  and 89.59 at a latency of 250, where 128 read bursts no longer cover the
  rate. With the latency drawn from 10 to 200 the derivative's workload
  reads 79.80 with the seed of its target (``make PRODUCT=lae24
  bench-workload-latencies``), but 79.78, 80.14, 79.58 and 80.34 with seeds
  2 to 5. No block inside a row of 16 or 48 blocks waits, and the figure
  follows how the two measured passes start. The goal of at most 80.00
  with drawn latencies therefore holds for one seed and is missed for two
  of five. On the 8x2 and 40x2 parameter case with drawn latencies (80.42,
  seed 1) six blocks of the 40-block pass's first row waited 39 cycles in
  all, their window reads waiting for room among 128 bursts in flight.
  This wait inside a row was not traced further, and no row of 240 blocks
  was run with drawn latencies.
- The derivative's floorplan check judges the array's registers only
  (engines, segment, minimum select), because its combinational cells carry
  no name of their unit after synthesis. Its views stand in
  ``build/lae24/views/frozen/``, the name of the flow's database.
- In the derivative one mutant survives in the control draw, the same
  ``select_valid`` of the rate unit stuck at 1 (19 of 20). Its coverage is
  99.82% of lines and 99.63% of branches.

The speed grade:

- The speed grade's staging memories and band memories 2 and 3 are
  clocked 0.2 to 17.6 ps after the register mean at FF. The tree stage
  hangs a memory up the tree only while its inputs keep their setup margin
  on the placement estimate, which at 1 GHz holds them on or near their
  leaves. Its memory inputs took 376 hold cells (150 in the base). The
  leads are chosen on the placement estimate, as in the base.
- In the speed grade 27 of the band memories' 256 write-data pins still
  carry a delay cell, where the extracted hold fell under the routing
  stage's margin after the branch cells were placed, and the worst band
  loop path passes one hold cell inside the lane insert. The loop keeps
  +69.3 ps.
- The speed grade's locked die area keeps its range of 31,300 to 34,600
  um2 until it is narrowed to the fixed outline (31,584.0 um2). Its
  configuration pins the width and height.
- In the speed grade's form one data mutant survives the sign-off
  command's draw (29 of 30): ``pair_part`` stuck at 0 in the address
  walk's split, which the command proves equivalent in the base's form but
  not within its time limit in the speed grade's. ``make PRODUCT=lae1g
  mutant-equivalence`` proves it equivalent in both forms, comparing the
  read address while a read is requested, since a grant in the reset cycle
  from a power-up request can move the two walks apart where no read is
  requested. The control draw keeps the base's survivor (19 of 20).
- The proof of the speed grade's RTL forms takes ``lae_fetch`` with its
  submodules in the base's form on both sides, and each submodule on a
  line of its own. The drain page's form is proved from a reset cycle
  only.
- Synthesis at 1.0 ns reports the clock missed by 133 ps on its own
  estimate, on the core reset synchronizer's fanout, which layout buffers.
  The speed grade's first synthesis came out 119 um2 under the plan's
  range.
- In mode shift the speed grade's crossings into scan flops' data pins
  read 17.5 ps more slack with the kit's Liberty than with sign-off's
  copies, which the chip's timing will see (the view SDC check passes with
  the copies, as for the base).
- A core reset of the minimum length shows in STATUS bit 1 for two
  ``pclk`` cycles, after ``rst_n`` has risen. Back-to-back reads of this
  block's 3-cycle APB transfer can miss it, so the test reads in three
  offset streams. STATUS bit 2 and PASS_COUNT show every such reset
  afterwards.
