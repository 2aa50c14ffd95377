Run signoff-9: re-closure with hold, threshold and power recovery
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit d8c97be:
the changes of runs hold-1 to hold-6 and the threshold stage of run
recover-1 (runs/hold-1.rst) on the RTL of release 1.1. The frozen database
was rebuilt from the RTL at the fixed outline (217.782 x 143.91 um), the
late kit update ran as the ECO on it, and the views were written. The
flow's stages took 3.4 minutes, the views 10, and the whole run 82. Both
variants passed::

  SIGNOFF PASS lae-frozen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lae-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All sixteen own scripts passed, among them the hold buffer report on the
frozen database, the power report on both and its failure test. No
violation was left to burn down. The figures were written to
runs/signoff.csv.

Hold buffers
------------

1,979 hold cells in the frozen layout (1,980 in the ECO's), inserted 118
at the tree stage, 1,270 at global route and 591 at detailed route; every
one is one of the kit's RVT delay cells HB1xp67 to HB4xp67. By class (make
report-hold-buffers, placement parasitics, ps)::

  class                      buffers  chains without_min without_mean   with_min  skew_mean
  memory_input                    91      91        6.4       20.6       34.3       32.3
  port_other                     619     463      -32.9        1.7        3.3      198.3
  port_scan_in                    21      15      -48.6      -16.6        2.9      226.4
  register_across_gate           534     448      -44.9        0.4      -16.6       58.8
  register_across_leaves         263     190      -27.8        3.1       -2.8       57.8
  scan_across_gate               130     122      -47.0        9.2      -11.7       55.3
  scan_across_leaves             320     291      -34.4       10.0        3.7       52.0
  scan_same_leaf                   1       1       11.5       11.5       25.8       59.0

The worst ends without their buffers::

   -48.6      2.9   268.4   2 port_scan_in           u_prop.g_bank[3].u_bank.g_queue[1].entry[2]$_DFF_P_/SI <- scan_in[14]
   -47.0    -11.7    89.1   1 scan_across_gate       u_prop.g_bank[3].u_bank.g_record[7].stage[3]$_DFF_P_/SI <- ...g_record[6].stage[14]$_DFF_P_/QN
   -44.9    -13.4    88.4   1 register_across_gate   u_prop.g_bank[3].u_bank.g_record[7].stage[6]$_DFF_P_/D <- ...g_record[6].stage[6]$_DFF_P_/QN
   -36.9     17.2    91.5   1 register_across_gate   u_prop.g_bank[1].u_bank.g_queue[3].entry[21]$_DFF_P_/D <- ...g_record[8].stage[12]$_DFF_P_/QN

Most of the twenty worst are the band's record stages, each gated by its
own clock gate, shifting into the next record; on the placement
estimate their gated leaves lie 88 ps apart, and on routed parasitics the
one delay cell each suffices (sign-off hold +12.6 ps at FF). The ECO added
one hold buffer.

Power at TT, workload activity (make report-power, eco-report-power)
---------------------------------------------------------------------

==========================================  ==============  ==============  ==============  ==============
Group (mW)                                  signoff-8       signoff-9       signoff-8 ECO   signoff-9 ECO
==========================================  ==============  ==============  ==============  ==============
clock buffers                               2.295           2.099           2.327           2.126
clock gates                                 0.379           0.333           0.383           0.337
register clock pins                         3.206           3.174           3.208           3.175
registers, the rest                         0.976           0.958           0.976           0.958
combinational cells                         2.500           2.314           2.522           2.337
hold buffers                                0.105           0.027           0.106           0.027
standard cells                              9.461           8.905           9.522           8.960
standard-cell leakage (LVT/RVT/SLVT)        0.121           0.060           0.122           0.060
memories (Liberty), and fixed 26.0          22.958          22.960          22.965          22.967
total                                       58.418          57.864          58.487          57.926
==========================================  ==============  ==============  ==============  ==============

Standard-cell leakage fell by 50.5% (LVT 50.4 to 45.2 uW, RVT 3.2 to 3.7,
SLVT 67.5 to 11.0), the standard cells' power by 5.9%, the clock buffers'
by 8.5% and the hold buffers' by 74%. The memories' leakage (1.289 mW) is
unchanged, so the block's leakage figure fell from 1.410 to 1.349 mW.

Figures against release 1.1
---------------------------

==============================  =====================  =====================  =====================  =====================
Figure                          signoff-8              signoff-9              signoff-8 ECO          signoff-9 ECO
==============================  =====================  =====================  =====================  =====================
placed cells                    64,759                 61,649                 66,037                 62,947
cell area (um2)                 10,493.0               10,108.8               10,548.8               10,165.7
utilization                     58.59%                 57.36%                 58.77%                 57.54%
SLVT share (own targets check)  9.14%                  0.59%                  9.04%                  0.58%
setup SS func / shift (ps)      +161.9 / +1,064        +71.2 / +1,004         +157.6 / +1,069        +33.9 / +997
setup TT func / shift (ps)      +376.1 / +1,125        +329.7 / +1,088        +373.2 / +1,128        +313.5 / +1,084
setup FF func / shift (ps)      +447.1 / +1,159        +425.4 / +1,134        +446.7 / +1,158        +414.0 / +1,130
hold SS / TT / FF, both modes   +35.2 / +21.0 / +12.9  +35.4 / +19.7 / +12.6  +35.0 / +20.6 / +12.9  +35.4 / +19.8 / +12.6
clock skew (sign-off)           33.9 ps                31.6 ps                35.2 ps                33.5 ps
clock-pin slew at TT            41.4 ps                41.2 ps                42.1 ps                42.2 ps
port registers from the mean    19.2 ps                16.8 ps                20.2 ps                17.0 ps
static IR drop                  1.45%                  1.45%                  1.45%                  1.45%
banned instances after the ECO  n/a                    n/a                    0 (1,277 before)       0 (1,297 before)
frozen instances in place       n/a                    n/a                    98.03%                 97.90%
==============================  =====================  =====================  =====================  =====================

Setup at SS in mode func keeps +71.2 ps on the frozen database, over the
+50 ps guard for a later kit update, and the ECO spent 37.3 ps of it (4.3 ps
in release 1.1), as expected of a layout whose threshold stage left many
paths near its 65 ps floor (review finding R30). The worst ECO path runs
into ``u_fetch.u_stage_mem0`` write data through two of the split gates.
The clk tree spreads over 76.8 ps at SS by the flow's timer, the memories
leading; the registers alone spread over 34.9 ps.

Release run release-3
---------------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
54cb824, which adds this run's recorded figures and documents to d8c97be,
gave SIGNOFF PASS for ``lae-frozen`` (29 checks, record included) and
``lae-eco`` (30 checks) under the release bars, and all sixteen own scripts
passed. Every figure equals this run's but the simulation's run time, so
release 1.2 stands at commit 54cb824.
