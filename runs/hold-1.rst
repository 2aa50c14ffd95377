Runs power-1 and hold-1 to hold-6: hold buffers, thresholds and power at their causes
=====================================================================================

Release 1.1 (run signoff-8) carried 4,364 hold buffers in its frozen
layout (4,369 inserted, 6.7% of 64,759 placed cells), 9.14% of its cells on SLVT and
+161.9 ps of setup at SS. These runs read where its power goes and why
each hold buffer is there, and change the flow at each cause. Each hold
run is ``make route`` from synthesis in a clone of the commit before it
with only the change named, at eight threads.

Where the power goes (run power-1)
----------------------------------

``make report-power eco-report-power`` on run signoff-8's databases, with
the activity of their sign-off workload runs, at TT in mode func (mW):

==========================================  =========  =========
Group                                       Frozen     ECO
==========================================  =========  =========
memories, Liberty (10 instances)            22.958     22.965
memories, fixed figure of the limits        26.000     26.000
clock buffers (703)                         2.295      2.327
clock gates (254)                           0.379      0.383
register clock pins                         3.206      3.208
registers, the rest                         0.976      0.976
combinational cells                         2.500      2.522
hold buffers (4,364 / 4,365)                0.105      0.106
leakage, LVT cells                          0.050      0.051
leakage, RVT cells                          0.003      0.003
leakage, SLVT cells                         0.068      0.068
leakage, memories                           1.289      1.289
total                                       58.418     58.487
==========================================  =========  =========

The groups add up to sign-off's totals (58.418 and 58.486 mW) within
0.001 mW. The memories' own figure is almost all their clock pin: their
Liberty charges 1.345 pJ on each clock edge with no condition on
``ce_in``, 2.15 mW a memory at 800 MHz, against 0.013 pJ for a toggle of
``ce_in``, ``we_in``, an address or a data bit. The limits add 4.0, 2.5 or
1.5 mW to each memory by master, 26.0 mW in all. The standard cells take
9.46 mW, of which the clock tree, gates and register clock pins 5.88 mW.

``make memory-use`` counts each memory's enabled cycles in the workload
run (55,756 cycles) against the cycles whose read the logic takes or whose
write a later read uses. No enable is wasted in any of the ten memories:

========================  =======  ==========  ======  ======
Memory                    Enabled  Reads used  Writes  Wasted
========================  =======  ==========  ======  ======
``u_fetch.u_stage_mem0``  3,392    1,696       1,696   0
``u_fetch.u_stage_mem1``  5,728    2,864       2,864   0
``u_prop.u_band_mem0``    1,746    768         978     0
``u_prop.u_band_mem1``    1,757    772         985     0
``u_prop.u_band_mem2``    1,738    752         986     0
``u_prop.u_band_mem3``    1,755    760         995     0
``u_sad.u_coarse_mem``    25,664   18,240      7,424   0
``u_sad.u_cur_mem``       17,280   8,640       8,640   0
``u_sad.u_win_mem0``      15,104   7,680       7,424   0
``u_sad.u_win_mem1``      15,104   7,680       7,424   0
========================  =======  ==========  ======  ======

Outside the
workload, the staging memories read and write lanes past the end of a row
whose width is not a multiple of four blocks (records) or sixteen blocks
(values): 104 and 164 enables in the functional run. Those lanes leave
with their strobes off; removing them would take row counters in three
fetch units and change unstrobed AXI write bytes, and is left as it is.
Since the memories' Liberty charges every clock edge, only gating their
clocks would lower their share; that is not done here.

Hold buffers by cause
---------------------

``make report-hold-buffers`` follows each chain of hold buffers to the
pins that it protects and times each endpoint on placement parasitics with
the chain and without it (each chain's loads put back on the net that fed
it), with scan_en and test_mode free as in the layout steps. On run
signoff-8's layout (slacks in ps at the worst corner)::

  class                      buffers  chains without_min without_mean   with_min  skew_mean
  memory_input                  1702     773      -54.6      -10.6        1.9       81.1
  port_other                    1169     520      -50.8      -28.4        6.6      302.9
  port_reset                       1       1       14.6       14.6       26.5       79.3
  port_scan_in                    45      14      -41.0      -29.2        8.6      266.4
  register_across_gate           641     572      -17.5        9.5       -0.1       56.5
  register_across_leaves         231     225      -25.5       10.9       -3.7       49.4
  scan_across_gate               148     132      -31.0        8.1       -0.9       59.1
  scan_across_leaves             425     379      -27.1        7.4        2.1       55.9
  scan_same_leaf                   2       2       13.2       13.9       27.4       68.0

The skew column is the capture clock's lead over the launch clock with
reconvergence and uncertainty; for port classes it is the capture clock's
latency, since the input delay stands at the mean arrival. No chain
protected a clock gate enable or an output port.

Memory inputs. The memories need 50 ps of hold. Each was hung, after the
tree, on a buffer at its clock pin fed from the net above its nearest leaf
buffer, and came 15 to 47 ps after the register mean at SS. The worst
ends, ``u_sad.u_win_mem0`` write data from ``win_wr_data``, missed by 54.6 ps
without their four buffers. The late memories also set the late end of the
tree's 55.7 ps spread (279.6 ps at SS).

Ports. The specification's minimum input delay is 0 at the mean clock
arrival, and the capture registers sit up to 30 ps after the mean, so
every input path needs 25 to 55 ps at FF. The repair built that delay from
chains of two to four BUFx2 and BUFx4, because the kit's bar on ``*xp*``
cells also barred its delay cells.

Registers and scan hops. Without their buffers these ends meet hold on
placement parasitics on average (+7 to +11 ps): the buffers were added at
the routing stages. ``make report-hold-shift`` on run signoff-8's tree
database times hold on placement parasitics and again after global
routing, with no repair between::

  hold_ends_under_margin placed 7 global_route 455 new 448
  mean_change_of_new_ends launch_clock_to_first_pin 8.8 data_path -1.6 capture_clock 13.2 ps

The routed clock wires make the registers' clocks later than the tree
stage's estimate, unevenly (capture clocks 4.4 ps more than launch clocks
on the ends that fall under the margin), while the data paths barely
change. The repair at global route mends those ends. In this commit's flow
the setup repair at global route resized no cell, and a hold-only repair
of the same tree database inserted the same 1,270 buffers as the full one.

Run scan-1's rise of 480 functional hold buffers was put down to the setup
repair at global route resizing more cells after the tree stage had left
setup at -36.6 ps. That cause is disproved: the setup repair's resizing
does not drive the routing stages' hold buffers (above, and run hold-1
below, whose global-route repair resized 527 cells against 1,484 in run
signoff-8 and inserted 1,177 hold buffers against 1,097). Those runs'
repair was also led by a path that no repair could mend (run hold-1).
Scan-1's own databases are not kept, so its 480 were not classed; the
routed clock latencies are the cause that the figures here support.

Changes and runs
----------------

Run hold-1 (commit 7b313d1). The repairs after the tree aimed at one path
that no repair can mend: with test_mode free in the layout steps, the
reset bypass muxes join ``rst_n`` and ``presetn`` to ``apb_pready`` and four
handshake outputs, and the func budget of the reset ports
(``set_max_delay 1.25 ns``) met the 5 ns output delay of ``apb_pready``::

  0 |  0 |    0 |   0 | 0 | 0 | +0.0% | -3875.659 | -3916.0 | 3 | apb_pready
  final | 791 | 3885 | 636 | 0 | 0 | +0.0% | -3841.595 | -3841.6 | 1 | apb_pready
  [INFO RSZ-0051] Resized 3885 instances: 414 up, 0 up match, 100 down, 3371 VT

Mode func holds test_mode at 0 and has no path from a reset port to an
output; the layout steps now cut their setup, and the flow check in CI
shows no such path with test_mode at 0 and some at 1.

Run hold-2 (on hold-1). Each memory is moved up the tree, a level at a
time, to the feed whose arrival at FF lies nearest a set lead over the
register mean (30 ps here), while its input paths keep 20 ps of setup over
the repair margin. Memory-input buffers fell from 1,873 to 169.

Run hold-3 (on hold-2, commit 7302761). The repair after the tree asks for
no hold margin, and the memory lead is 15 ps. The repair still mends the
hold misses that its own moves make (645 buffers). Hold is judged at the
routing stages, which see the clock wires routed.

Run hold-4 (on hold-3, commit 31f5baa). Hold repair may use the kit's RVT
delay cells HB1xp67 to HB4xp67. It chose HB1xp67 for 1,920 of 2,223.

Run hold-5 (on hold-4, not kept). With HB3xp67 and HB4xp67 alone, the
repair fell back on BUFx2 and BUFx4 for 1,945 of 2,648 cells.

Run hold-6 (commit 7efc340). The memories fed from the root net in hold-4
came out about 50 ps earlier after routing than the tree stage's estimate
(``u_prop.u_band_mem0`` -9.8 ps at FF estimated, -63.3 ps routed, -108 ps at SS),
and spent their input paths' setup: after the late kit update the worst
path, into ``u_prop.u_band_mem3`` write data, kept 6.4 ps. The search now
stops two levels up.

========================  =========  ======  ======  ======  ======  ======  ======
Figure                    signoff-8  hold-1  hold-2  hold-3  hold-4  hold-5  hold-6
========================  =========  ======  ======  ======  ======  ======  ======
hold buffers, tree stage  2,659      2,407   798     645     n/a     n/a     118
global route              1,097      1,177   1,636   1,222   n/a     n/a     1,270
detailed route            613        530     550     475     n/a     n/a     591
all hold cells            4,364      4,114   2,984   2,339   2,223   2,648   1,979
SLVT after routing        9.14%      4.17%   2.30%   2.37%   4.07%   3.33%   4.09%
setup at SS, routed (ps)  +153.5     +70.2   +70.1   +90.9   +99.3   +78.9   +93.0
hold at FF, routed (ps)   +11.6      +12.3   +12.3   +12.1   +8.1    +12.0   +11.8
clk spread at SS (ps)     55.7       69.8    145.4   106.1   130.9   120.2   76.8
========================  =========  ======  ======  ======  ======  ======  ======

Figures are the flow's timer after detailed routing, before the threshold
stage. The stage counts of hold-4 and hold-5 were not read from their logs.
Every run's router check found no violation.

By class, on the layouts of run signoff-8 and run hold-6 (buffers, with the
slack in ps without them, worst and mean, on placement parasitics)::

  class                   signoff-8               hold-6
  memory_input            1,702  -54.6 / -10.6    91   +6.4 / +20.6
  port_other              1,169  -50.8 / -28.4    619  -32.9 / +1.7
  port_scan_in            45     -41.0 / -29.2    21   -48.6 / -16.6
  port_reset              1      +14.6            0
  register_across_gate    641    -17.5 / +9.5     534  -44.9 / +0.4
  register_across_leaves  231    -25.5 / +10.9    263  -27.8 / +3.1
  scan_across_gate        148    -31.0 / +8.1     130  -47.0 / +9.2
  scan_across_leaves      425    -27.1 / +7.4     320  -34.4 / +10.0
  scan_same_leaf          2      +13.2            1    +11.5
  all                     4,364                   1,979

The memory inputs that keep buffers meet hold without them on the placement
estimate; they were added on routed parasitics. The register and scan
classes are the routing stages' buffers described above.

Thresholds (run recover-1)
--------------------------

``flow/recover_power.tcl`` runs after the router. It swaps combinational
cells to the next higher threshold of the same footprint, SLVT to LVT and
then LVT to RVT, in batches of 250 from the most slack down, and takes back
the swaps on any path that falls under 65 ps of setup at any corner or
under the routed hold margin, or that breaks a slew or capacitance limit;
a fresh extraction checks the floors once more. Clock-tree cells,
registers, latches, clock gates and ties keep their threshold. The flavors
share one layout, so nothing is rerouted. On a copy of run signoff-8's
routed database (run recover-1): SLVT 9.14% to 0.15%, standard-cell leakage
at TT 104.0 to 53.2 uW (-48.8%), setup at SS +153.5 to +65.0 ps, hold
unchanged, 34 s; sign-off's timing check on that DEF gave +71.5 ps at SS
and +12.9 ps hold. The ECO then took 39 ps (to +26.2 ps by the flow's
timer) against 4 ps without the stage, because many paths stand near the
floor; the floor of 65 ps covers that. Downsizing by the repair's power
recovery at global route was tried once with a 95 ps margin: 3,725 cells
resized, area -0.2%, and it left the threshold stage less slack (leakage
56.3 against 53.2 uW), so it is not used.

On hold-6's layout the stage gave SLVT 4.09% to 0.59% and leakage at TT
73.8 to 55.1 uW, with setup at SS +93.0 to +65.0 ps; the ECO on it kept
+16.8 ps with 1,297 banned instances replaced and 97.90% of frozen cells
in place.

The clock tree
--------------

In run signoff-8 the memories set the late end of the clk tree (279.6 ps
at SS, 40 ps after the mean of 239.2 ps), and they cost the 1,702
memory-input hold buffers above; that run's report did not name the sink
at the early end (223.9 ps), which the stage reports now do. In run hold-6 the memories
lead the register mean by 9 to 57 ps at SS and 7 to 31 ps at FF, so they
now set the early end (76.8 ps of spread at SS), while the registers alone
spread over 34.9 ps at SS and 30.2 ps at FF. The lead is wanted: it is the
fix of the memory-input class. The port registers stay within 30 ps of
the mean (15.7 ps the widest at SS, 16.1 ps after the ECO). The clock tree's power
(2.3 mW of buffers, 3.2 mW of register clock pins) does not depend on the
spread.

Not done or not checked
-----------------------

The placement estimate of a memory's clock is 10 to 50 ps later than the
routed one, so the lead is set on an estimate that the router moves. Port
inputs keep their 25 to 55 ps of delay, now mostly in one or two delay
cells; moving the port registers ahead of the mean would remove it, which
the specification's port budget allows only within 30 ps and was not
tried. The memories' clocks are not gated.
