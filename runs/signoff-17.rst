Run signoff-17: the four products of release 1.8, recorded
==========================================================

From one clean clone of commit 4b73d23 (the RTL of run signoff-16 with the
design rule repair on the routes of commit b321a7e), ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` (the base), ``make PRODUCT=lae24
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3`` and ``make PRODUCT=lae1g
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran side by side. The
verdicts::

  SIGNOFF PASS lae-frozen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lae-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lae24: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lae1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The electrical check that failed the base in run signoff-16 passes on both
of its databases::

  PASS  electrical   13 of 13 items passed, 1052 s

The recorded rows are in runs/signoff.csv (commit 9e882a6), and run
release-9 compares them.

================================  ========  ========  ========  ========
Figure (sign-off)                 frozen    ECO       lae24     lae1g
================================  ========  ========  ========  ========
setup at SS, func, ps             +69.6     +61.3     +70.6     +26.6
setup at SS, shift, ps            +1,048.7  +1,054.8  +1,059.8  +808.8
hold (FF), ps                     +11.1     +11.0     +10.3     +10.0
cells from synthesis              65,649    65,649    72,379    68,132
power with the limits' fixed, mW  39.28     39.40     42.82     48.43
clock-pin slew, ps                51.2      53.0      43.1      44.9
================================  ========  ========  ========  ========

In mode shift the path from the lockup latch ``scan_lockup_15`` has
+1,048.7 ps of setup at SS in the base, its worst shift path, and +1,068.9
ps in ``lae1g`` (sign-off's timing tables; ``lae24``'s was not read before
run release-9 replaced them). Mutants: 27 of 30 and 19 of 20 in every product, the
survivors as in run signoff-16 (data 20, 28 and 30, control 104).

Own scripts. Every own script of ``lae24`` and ``lae1g`` ran; ``lae1g``'s
RTL-form proofs passed within their 600 s. These failed:

===================  =========  ============================================
Script               Product    Figure
===================  =========  ============================================
check-targets        lae24      port registers 57.2 ps from the mean at SS
                                (limit 30), 7 outside, all scan chain ends
                                in the SAD array (run ends-1)
check-targets        lae1g      35.2 ps at SS, 1 outside, a chain end
check-view-sdc       lae24      frozen func TT setup 3.41 ps from sign-off
report-hold-buffers  frozen     2,500 hold cells (goal 2,184), 761 on
                                ``m_axi_rdata`` (run hold-7)
report-hold-buffers  lae24      2,758 (goal 2,400)
report-hold-buffers  lae1g      3,307 (goal 2,184), 1,143 on memory inputs
report-power         frozen     leakage 87.5 uW at TT (goal 84.8)
eco-report-power     ECO        leakage 96.1 uW (goal 84.8)
report-power         lae24      leakage 96.6 uW (goal 93)
report-spares        lae24      spare share 0.999% (143.25 of 14,336.85
                                um2), under the specification's 1%
===================  =========  ============================================

``lae24``'s spare share was 1.001% in run signoff-16; the design rule
repair on the routes added 28 um2 of cells and took it under. The base's
own scripts passed up to ``eco-moved-check``, and its power and hold
reports failed as above; the rest (``report-power-test`` onward) were
stopped to start run release-9, which runs every own script again on the
same layouts. Clock groups at TT: 4.368 mW (frozen), 4.405 mW (ECO), 4.934
mW (``lae24``), 5.293 mW (``lae1g``), within release 1.7's goals of 4.72,
5.21 and 6.16 mW.
