Run signoff-4: sign-off pass at RTL freeze
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
872c457 (the RTL frozen at 6e8b1d1, the balanced scan chains of 85a5824
and the blocked edge row of 9282d01). The flow took 7 minutes to GDS and
the views, the sign-off command 23 minutes, and the own scripts 3 minutes.
The command's verdict::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        6 of 6 items passed
  N/A   lock         (no lock folder beside the clone)
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lae-frozen: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

and the own scripts::

  PASS  scan-shift
  PASS  fourstate
  PASS  check-targets
  PASS  check-abstract
  PASS  check-floorplan

The clone stood outside the project's usual place, so the lock check had no
reference there; ``signoff run --only lock`` in the project's own checkout
passes 2 of 2.

=================================  ==========  ==========  ==========
Figure                             SS          TT          FF
=================================  ==========  ==========  ==========
setup slack, mode func             +47.6 ps    +320.1 ps   +449.1 ps
hold slack, mode func              +25.3 ps    +18.6 ps    +11.5 ps
setup slack, mode shift            +1081 ps    +1135 ps    +1164 ps
hold slack, mode shift             +25.3 ps    +18.6 ps    +11.5 ps
port registers from the mean       20.6 ps     16.4 ps     16.4 ps
=================================  ==========  ==========  ==========

Clock-pin slew is 42.4 ps at TT, the clock spread 42.2 ps. The workload
takes 58.8 mW, 49.0 of it in the memories, and the static drop is 1.45%
(10.2 mV). Coverage is 100% of lines and 99.81% of branches. Mutants: 30
of 30 caught over all modules and 18 of 20 in control logic. The own
targets check read SLVT at 8.68% of 70,052 cells, the starting
utilization at 52.00% and the worst port register 20.9 ps from the mean
(``clk``, SS); the insertion delay of ``clk`` is 217.5 ps at SS, 157.3 ps
at TT and 123.1 ps at FF.

Not judged or not run: the deck ran on 66 of the die's 330 windows; the
crossings check did not search mode shift; the rtl check leaves 1,148 of
43,148 compare points to 20,000 random cycles; paths and power through the
memories rest on their typical-only views and are estimates. The two
surviving control mutants are 105 (``u_sad.u_rate.select_valid`` stuck at
1) and 90 (bit 27 of ``u_fetch.u_current.row_addr_down`` inverted).

Run signoff-5 repeated ``make signoff`` on a clean clone of commit 4b8c898,
after the bench change of run mutants-2, the row start-up goal and
documents. The layout and every recorded figure came out the same, the
goals check passed 7 of 7 with the row start-up goal, and mutants caught
30 of 30 and 19 of 20. The verdict was again SIGNOFF PASS with 27 checks,
and the five own scripts passed.
