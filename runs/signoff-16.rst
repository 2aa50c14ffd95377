Run signoff-16: the three products with the port and rate mends, recorded
=========================================================================

From one clean clone of commit df10ad5, ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` (the base), ``make PRODUCT=lae24
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3`` and ``make PRODUCT=lae1g
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran side by side. An
earlier start at commit 6dd7daa was stopped after the speed grade's run
had failed the rtl check (the window beat buffer's unpacked array read as a
memory with no Liberty cell) and the port buffer check (``scan_in[15]``
joined to its first flop beside a delay cell with no load); commits
0f0f50f and df10ad5 mend both. The verdicts::

  SIGNOFF FAIL lae-frozen (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL lae-eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lae24: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lae1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base's failure::

  FAIL  electrical   11 of 13 items passed, 599 s
          fail slew/func/SS: 1 pins over; worst output6696/A 0.3251 ns (at most 0.32)
  (lae-eco: 7 pins over; worst output6696/A 0.3486 ns, _095965_/A 0.338 ns)

``output6696`` is the port buffer of ``scan_out[14]``. Scan reorder ends
chain 14 in ``u_prop.g_bank[1].u_bank.record_active[6]``, whose output
also has two functional loads and reaches the north edge across the block;
no design repair follows the reorder, and the flow's estimate read the net
under the limit. Commit b321a7e repairs design rules on the routes with a
15% margin on slew and capacitance (11 buffers and 25 resized cells in the
base); on the base rebuilt at that commit, sign-off's electrical check
passes on the frozen layout and on its ECO (``signoff run --only
electrical``). The two base runs were not signed off again in this run.

Own scripts that failed, each in signoff/pending:

===================  =========  ============================================
Script               Product    Figure
===================  =========  ============================================
check-targets        lae24      port registers 56.9 ps from the mean at SS
                                (limit 30), 7 outside
check-targets        lae1g      34.8 ps at SS, 2 outside
check-targets        all        starting utilization against 52% (59.16,
                                58.73, 59.23%); 59.2% from b321a7e
eco-check-targets    base ECO   the same utilization item
check-view-sdc       lae24      frozen func FF setup 2.43 ps from sign-off
report-hold-buffers  lae1g      3,413 hold cells (goal 2,184), 1,182 on
                                memory inputs
report-hold-buffers  frozen     2,507 hold cells, 635 between scan leaves
report-power         lae24      leakage 104.0 uW (goal 93)
report-power         frozen     leakage 87.4 uW (goal 84.8)
eco-report-power     base ECO   leakage 96.6 uW (goal 84.8)
rtl-forms-check      lae1g      two modules without an answer in 120 s
===================  =========  ============================================

The base's own scripts after ``eco-report-power`` (``report-power-test``,
the spare and clock-tree reports of both databases, ``gate-use`` and the
three new tests) had not finished when this record was written, so they
are not reported here; the same tests passed in the other products' runs
and in CI.

The port registers outside the window in the derivative and the speed
grade are SAD registers that the fence and the added cells moved against
the tree; the tree stage's window was not re-derived for the fence (not
traced further). The new tests passed in every product (``bench-write-limit``,
``bench-read-order``, ``bench-propagate-rate``).

================================  ========  ========  ========
Figure (sign-off)                 frozen    lae24     lae1g
================================  ========  ========  ========
setup at SS, func, ps             +70.6     +61.7     +22.0
hold, ps                          +10.0     +12.1     +9.6
cells from synthesis              65,649    72,379    68,132
power with the limits' fixed, mW  39.27     42.88     48.42
lockup latch setup / hold at SS   +1,049 /  +1,084 /  +1,066 /
(mode shift), ps                  +821      +783      +806
================================  ========  ========  ========

Mutant survivors in the base's draw: data 20 (record writer), 28 (the
existing-value read's valid reset constant inverted in
``lae_fetch_stream``: at a pass start the read word counter is 0, and in
reset the valid bit has no effect, so it is argued equivalent), 30
(``pair_part``, proved equivalent by ``make PRODUCT=lae1g
mutant-equivalence``), control 104 (``select_valid``); 27 of 30 and 19 of
20. The release run, which compares these rows, was not run.
