Run signoff-13: the base and the 24-engine derivative, recorded
===============================================================

From one clean clone of commit ea22374, ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` (the base) and ``make
PRODUCT=lae24 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` (the
derivative) ran side by side, each into its own build folder. The
verdicts::

  SIGNOFF PASS lae-frozen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lae-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lae24: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 18 of the base's own scripts passed, as in run signoff-12. The derivative's twelve own scripts passed: scan shift (16 chains,
15,035 flops), four-state run, targets (SLVT 0.48% of 69,949 cells,
utilization 52.00% at the start and 57.90% final, port registers within
24.3 / 19.5 / 17.5 ps of the mean at SS / TT / FF against 30), abstract,
floorplan (every array register in its column, none among the read-data
registers), pin order (933 pins in the base's order), view SDC, banned
instances (0) and its failure test (one flop and one gate swapped for banned masters), hold cells (1,512, goal 2,400),
power by group (standard-cell leakage 66.2 uW, goal 93; every memory's
clock-pin edges equal to its enabled cycles) and spares (1.27%, every cell
within 21.84 um of a spare of each kind). The derivative took 48 minutes,
8 of them for its layout from synthesis to GDS; the base took 89
minutes.

The base's figures equal run signoff-12's in every row of runs/signoff.csv
(its rows are rewritten unchanged), and the derivative's final DEF is
byte-equal to that of a development build of commit 6c94827, which has the
same flow inputs. runs/signoff.csv gains the derivative's rows, among them
``setup_slack_ns`` 0.070363, ``hold_slack_ns`` 0.012045, ``power_mw``
42.7272 (16.727 mW of its own and the limits' fixed 26.0 mW of memory
power), ``die_area_um2`` 33,102.4, ``die_aspect`` 1.50109,
``bench_row_startup_cycles`` 507 and ``bench_frame_load_pct`` 63.15.

Derivative, by corner and mode (sign-off's slack)::

  setup func  SS +70.4  TT +315.4  FF +409.2 ps
  setup shift SS +1,065.6  TT +1,126.9  FF +1,160.0 ps
  hold, both modes  SS +34.4  TT +19.6  FF +12.0 ps
  clock skew 45.8 ps, clock-pin slew at TT 41.8 ps, port skew 25.8 ps
  static IR drop 0.76% (5.35 mV)

Hold cells of the derivative by class (own report)::

  class                      buffers  chains without_min without_mean   with_min
  memory_input                    37      37       -1.3       15.7       16.5
  port_other                     324     282      -34.6       -4.7        4.2
  port_scan_in                    35      15      -78.6      -33.7        8.4
  register_across_gate           437     299      -28.6       -0.7       -6.4
  register_across_leaves         197     177      -17.0        8.7       -3.5
  scan_across_gate               124     111      -34.5        8.6       -8.4
  scan_across_leaves             351     324      -45.9        8.6       -4.3
  scan_same_leaf                   7       7       11.1       12.8       25.3

Power of the derivative at TT on its workload, by group (own report)::

  memories          6.321 mW   (clock pins 4.805 mW)
  clock tree        6.134 mW
  registers         1.251 mW
  combinational     3.007 mW
  hold buffers      0.014 mW
  standard cells   10.406 mW   (leakage 66.2 uW)
  all              16.727 mW

Not run here: the metal variant (release 1.3's rows stay), the gate-level
bench on the derivative's netlist, and the drawn-latency workload at other
seeds, which the specification reports separately.
