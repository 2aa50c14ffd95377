Run signoff-15: the three products on the gated RTL, recorded
===============================================================

From one clean clone of commit 10b3fa7 (release 1.6's products with the
register gates of run gate-1), ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=6`` (the base), ``make PRODUCT=lae24 signoff
SIGNOFF_FLAGS=--record`` and ``make PRODUCT=lae1g signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`` ran side by side. The derivative's
first sign-off run was ended by the kernel's out-of-memory killer (exit
137 after its crossings check) while a CI run shared the machine; it was
run again in the same clone with ``SIGNOFF_JOBS=3``, its layout unchanged.
The verdicts::

  SIGNOFF PASS lae-frozen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lae-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lae24: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lae1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own script passed: the base's 22 (its 18 of release 1.6, and the
clock-tree report of both databases, the gate-use record and the gate
proof), the derivative's 15 and the speed grade's 17. The base took 99
minutes with its own scripts, the derivative's second run 57 and the speed
grade 54. The rows of runs/signoff.csv were rewritten for all four runs
(for example ``power_mw`` 38.0438, 38.1426, 41.0527 and 47.3094 against
39.756, 39.8488, 42.7272 and 49.5423).

Clock groups at TT
------------------

The own power report on each product's workload (mW), against release 1.6
(run release-7):

========================  ===============  ===============  ===============  ===============
group                     frozen           ECO              lae24            lae1g
========================  ===============  ===============  ===============  ===============
register clock pins       1.8622 (3.2704)  1.8632 (3.2724)  2.1406 (3.5273)  2.3055 (4.0552)
clock buffers             1.5696 (1.9039)  1.5952 (1.9375)  1.7433 (2.1385)  2.1806 (2.7883)
clock gates               0.3670 (0.3524)  0.3713 (0.3568)  0.4794 (0.4299)  0.4485 (0.3739)
memory gates and buffers  0.0274 (0.0299)  0.0275 (0.0301)  0.0371 (0.0381)  0.0347 (0.0335)
clock groups              3.8263 (5.5566)  3.8572 (5.5968)  4.4003 (6.1338)  4.9693 (7.2509)
change                    -31.1%           -31.1%           -28.3%           -31.5%
goal                      at most 4.72                      at most 5.21     at most 6.16
========================  ===============  ===============  ===============  ===============

The register clock pins fell by 43 to 45% with the clocked flop-cycles
(run gate-1: -43.9%, -40.0%, -44.5%). The buffers fell by 17 to 22%: the
ungated registers' leaves moved behind gates, and the base's buffers ahead
of the gates went from 224 to 192 and from 1.709 to 1.358 mW, the charge of
their nets from 917 fF of wire and 2,415 fF of pins to 673 and 1,781 fF
(``make report-clock-tree``). The 38 new gates cost 0.015 mW in the base,
0.050 in the derivative and 0.075 in the speed grade. The measured saving
in the base, 1.730 mW, is above the plan's prediction of 1,174.7 fJ a cycle
(0.94 mW): the plan's 0.84 fJ a flop-cycle is below the release 1.6 tree's
own figure (3.270 mW over 186.6 M flop-cycles in 69.7 us, about 1.22 fJ),
and the prediction leaves out the buffers.

Power and energy
----------------

============================  ================  ================  ================  ================
mW at TT                      frozen            ECO               lae24             lae1g
============================  ================  ================  ================  ================
memories                      4.8754 (4.8706)   4.8819 (4.877)    6.3188 (6.321)    5.6039 (5.596) 
clock groups                  3.8263 (5.5566)   3.8572 (5.5968)   4.4003 (6.1338)   4.9693 (7.2509)
registers                     0.9735 (0.9677)   0.9725 (0.9668)   1.2712 (1.2507)   1.2236 (1.2183)
combinational                 2.3556 (2.3415)   2.4172 (2.3888)   3.0480 (3.0074)   2.9925 (2.9670)
hold cells                    0.0130 (0.0196)   0.0137 (0.0199)   0.0144 (0.0140)   0.0203 (0.0101)
standard cells                7.1684 (8.8854)   7.2607 (8.972)    8.7339 (10.406)   9.2057 (11.446)
all                           12.0438 (13.756)  12.1426 (13.849)  15.0527 (16.727)  14.8095 (17.042)
with the limits' fixed power  38.04 (39.76)     38.14 (39.85)     41.05 (42.73)     47.31 (49.54)
energy a block                1.93 nJ (2.20)    1.94 nJ (2.22)    1.51 nJ (1.67)    1.90 nJ (2.18)
============================  ================  ================  ================  ================

Energy a block is the block's own power times the time of a block on the
workload: 128 cycles at 1.25 ns (160 ns) in the base, 80 at 1.25 ns (100
ns) in the derivative, 128 at 1.0 ns (128 ns) in the speed grade.
Standard-cell leakage: 64.8 uW (frozen), 71.7 (ECO), 72.1 (derivative),
76.9 (speed grade), against 62.4, 68.5, 66.2 and 67.8.

Tree, skew and hold
-------------------

============================  ==============  ==============  ==============  ==============
                              frozen          ECO             lae24           lae1g
============================  ==============  ==============  ==============  ==============
clock-pin slew at TT, max     40.4 ps (41.1)  41.4 ps (41.9)  41.7 ps (41.8)  41.2 ps (43.2)
clock skew (sign-off)         43.5 ps (52.8)  43.6 ps (54.2)  43.8 ps (45.8)  42.4 ps (35.5)
insertion delay at TT, mean   175.6 ps        179.9 ps        184.0 ps        179.6 ps
port registers, own check     23.2 ps (29.5)  23.2 ps (29.3)  20.4 ps (24.3)  22.8 ps (16.9)
hold cells                    1,911 (1,803)   1,957 (1,814)   2,242 (1,512)   2,054 (1,647)
memory-input hold cells       124 (150)                       469 (37)        574 (376)
setup at SS, func             +72.4 ps        +54.3 ps        +70.1 ps        +31.5 ps
hold at FF                    +12.1 ps        +12.1 ps        +12.2 ps        +12.0 ps
============================  ==============  ==============  ==============  ==============

Figures in brackets are release 1.6's. The ECO raises the locked tree's
slew by 2.5% (40.4 to 41.4 ps), inside the 58.5 ps that R51 leaves the
frozen tree. Every hold-cell count is within its goal (2,184 base and speed
grade, 2,400 derivative); the derivative's and the speed grade's rose with
the gated RTL, most on the band and staging memories' inputs (run gate-1).

Other figures
-------------

Starting utilization 51.95% (base), 52.05% (derivative), 52.13% (speed
grade); SLVT 0.76% of 62,973 (frozen), 1.41% of 64,997 (ECO), 0.80% of
70,809 (derivative), 1.89% of 66,913 (speed grade); ECO 0 banned and
97.99% of 62,983 frozen cells in place; spares 1.40%, 1.26% and 1.35%, every
cell within 25 um of a spare of each kind; IR drop 0.69%, 0.76%, 0.86%;
block cycles 128.00, 80.00, 128.00 (row start-up 342, 507, 392); frame load
97.64%, 63.15%, 97.94% (78.35% at 1 GHz). Coverage: lines 100%, 99.83%,
100%; branches 99.72%, 99.53%, 99.72%. Mutants: base and speed grade 29 of
30 and 18 of 20 in control, derivative 28 of 30 and 18 of 20. The
survivors: data mutant 20 (``u_fetch.u_record.drain_state[0]`` inverted in
the logic of the drain state, in all three products), control mutant 102
(``u_sad.u_rate.select_valid`` stuck at 1, as in earlier releases),
control mutant 108 (the reset term of ``u_sad.u_intra.u_cost_gate``'s
enable inverted, which opens that gate in every cycle outside reset) and,
in the derivative, data mutant 29 (``pair_part`` stuck at 0 in the walk's
split, proved equivalent in both forms of the walk by ``make PRODUCT=lae1g
mutant-equivalence``).

Mutant 108 opens ``u_cost_gate`` in every cycle outside reset, so
``u_sad.u_intra.cost`` follows ``minimum`` a cycle after each change where
the released form loads it only after ``minimum_ready``. The SAD unit
takes the cost into ``intra_hold`` only when ``done``, the cycle after
``minimum_ready``, when both forms hold the finished block's value; they
differ only in cycles that nothing samples and in reset, where ``cost`` has
no defined value. That is an argument read from the RTL, not a test or a
proof. Mutant 20 changes the drain state's next-state logic in the record
writer's idle state, which this release did not change; it survived this
draw of the sign-off and was not analysed further.

Release run
-----------

The same clone, fast-forwarded to commit a3193c7 (the recorded rows),
ran release-8: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6``,
``make PRODUCT=lae24 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3`` and
``make PRODUCT=lae1g signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` side
by side, reusing the built layouts::

  SIGNOFF PASS lae-frozen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lae-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lae24: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lae1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared every recorded figure (``PASS record 29 of 29
items`` for ``lae-frozen``), and every own script passed again.

The base's frozen release log, check by check (``build/signoff/lae.log``)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 34 s
  PASS  size         2 of 2 items passed, 46 s
  PASS  grid         7 of 7 items passed, 50 s
  PASS  structure    7 of 7 items passed, 56 s
  PASS  coverage     3 of 3 items passed, 62 s
  PASS  design       14 of 14 items passed, 66 s
  PASS  crossings    6 of 6 items passed, 250 s
  PASS  lvs          7 of 7 items passed, 288 s
  PASS  equiv        6 of 6 items passed, 302 s
  PASS  electrical   13 of 13 items passed, 488 s
  PASS  parasitics   3 of 3 items passed, 491 s
  PASS  slack        36 of 36 items passed, 492 s
  PASS  corners      11 of 11 items passed, 492 s
  PASS  power        4 of 4 items passed, 774 s
  PASS  macros       15 of 15 items passed, 820 s
  PASS  exceptions   3 of 3 items passed, 894 s
  PASS  constrained  19 of 19 items passed, 895 s
  PASS  clocks       16 of 16 items passed, 895 s
  PASS  sdc          23 of 23 items passed, 896 s
  PASS  bench        16 of 16 items passed, 913 s
  PASS  routing      6 of 6 items passed, 952 s
  PASS  rtl          7 of 7 items passed, 953 s
  PASS  ir           2 of 2 items passed, 1096 s
  PASS  drc          3 of 3 items passed, 1412 s
  PASS  gatesim      24 of 24 items passed, 1441 s
  PASS  mutants      2 of 2 items passed, 1541 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS lae-frozen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
