Run signoff-14: the base, the derivative and the 1 GHz speed grade, recorded
============================================================================

From one clean clone of commit c55ec7c, ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` (the base), ``make PRODUCT=lae24
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` (the derivative) and
``make PRODUCT=lae1g signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`` (the
speed grade) ran side by side, each into its own build folder. The
verdicts::

  SIGNOFF PASS lae-frozen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lae-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lae24: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lae1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 18 of the base's own scripts passed, as in run signoff-13, and the
base's and the derivative's final layouts are byte-equal to those of run
signoff-13 (release 1.5). The derivative's twelve own scripts passed as in run signoff-13.
The speed grade's fourteen own scripts passed: scan shift (16 chains,
13,882 flops), four-state run, targets (SLVT 1.03% of 66,271 cells,
utilization 52.31% at the start and 58.43% final, port registers within
16.9 / 13.0 / 11.9 ps of the mean at SS / TT / FF against 30), abstract,
floorplan, pin order (933 pins in the base's order), view SDC (mode shift
within 2 ps with sign-off's Liberty copies, 17.5 ps apart with the kit's),
banned instances (0) and its failure test, hold cells (1,647, goal
2,184), power by group (standard-cell leakage 67.8 uW, goal 150; every
memory's clock-pin edges equal to its enabled cycles), spares (1.35%,
every cell within 23.14 um of a spare of each kind), the proof of its RTL
forms (six modules) and the proof of its surviving mutant. The speed grade
took 51 minutes, the derivative 55 and the base 92, with the three
sharing the machine's 15 cores.

The base's and the derivative's rows of runs/signoff.csv are rewritten
unchanged, and runs/signoff.csv gains the speed grade's, among them
``setup_slack_ns`` 0.029033, ``hold_slack_ns`` 0.011884, ``power_mw``
49.5423 (17.042 mW of its own and the limits' fixed 32.5 mW of memory power
at 1 GHz), ``die_area_um2`` 31,584.0, ``die_aspect`` 1.50242,
``frame_load_1ghz_pct`` 78.352, ``bench_propagate_cycles_per_block`` 1.76
and ``block_engine_cycles`` 1,920.

The speed grade's sign-off log, check by check (``build/lae1g/signoff/lae.log``)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 30 s
  PASS  size         2 of 2 items passed, 39 s
  PASS  structure    7 of 7 items passed, 46 s
  PASS  grid         7 of 7 items passed, 46 s
  PASS  design       14 of 14 items passed, 55 s
  PASS  equiv        6 of 6 items passed, 133 s
  PASS  lvs          7 of 7 items passed, 149 s
  PASS  coverage     3 of 3 items passed, 296 s
  PASS  crossings    6 of 6 items passed, 340 s
  PASS  electrical   13 of 13 items passed, 394 s
  PASS  parasitics   3 of 3 items passed, 398 s
  PASS  corners      14 of 14 items passed, 400 s
  PASS  slack        36 of 36 items passed, 401 s
  PASS  macros       15 of 15 items passed, 825 s
  PASS  bench        16 of 16 items passed, 891 s
  PASS  constrained  19 of 19 items passed, 1028 s
  PASS  clocks       16 of 16 items passed, 1028 s
  PASS  exceptions   3 of 3 items passed, 1028 s
  PASS  sdc          23 of 23 items passed, 1029 s
  PASS  power        4 of 4 items passed, 1067 s
  PASS  rtl          7 of 7 items passed, 1206 s
  PASS  routing      6 of 6 items passed, 1279 s
  PASS  ir           2 of 2 items passed, 1309 s
  PASS  drc          3 of 3 items passed, 1638 s
  PASS  gatesim      24 of 24 items passed, 1667 s
  PASS  mutants      2 of 2 items passed, 1823 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        14 of 14 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       29 figures were written to runs/signoff.csv, not compared

Speed grade, by corner and mode (sign-off's slack)::

  setup func  SS +29.0  TT +183.0  FF +240.0 ps
  setup shift SS +786.5  TT +860.4  FF +902.0 ps
  hold, both modes  SS +32.5  TT +19.2  FF +11.9 ps
  clock skew 35.5 ps, clock-pin slew at TT 43.2 ps, port skew 19.9 ps
  static IR drop 0.86% (5.99 mV)
  coverage 100% of lines, 99.82% of branches; mutants 29 of 30, 19 of 20

Hold cells of the speed grade by class (own report)::

  class                      buffers  chains without_min without_mean   with_min
  memory_input                   376     346      -33.0       -2.0        8.3
  port_other                      87      83      -29.7       -0.1       14.7
  port_scan_in                    30      16      -26.3       12.9       43.1
  register_across_gate           402     379      -17.9        9.0        6.5
  register_across_leaves         175     166      -19.2       15.9        2.9
  scan_across_gate               129     120      -29.7       10.1       -2.9
  scan_across_leaves             380     340      -26.3        9.0        0.2
  scan_same_leaf                  68      68       11.6       17.1       25.6

Power of the speed grade at TT on its workload, by group (own report)::

  memories          5.596 mW   (clock pins 4.124 mW)
  clock tree        7.251 mW
  registers         1.218 mW
  combinational     2.967 mW
  hold buffers      0.010 mW
  standard cells   11.446 mW   (leakage 67.8 uW)
  all              17.042 mW

Not run here: the metal variant (release 1.3's rows stay), the gate-level
bench on the speed grade's netlist outside the sign-off command, and the
workload at latencies other than 250 on the speed grade.

The release run release-7 (the same clone fast-forwarded to commit 4adff23,
which adds these rows and records, with ``SIGNOFF_FLAGS=--release`` and
SIGNOFF_JOBS 6, 4 and 4, reusing the built layouts) gave::

  SIGNOFF PASS lae-frozen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lae-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lae24: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lae1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with all 18, 12 and 14 own scripts passing, in 73, 50 and 49 minutes.
