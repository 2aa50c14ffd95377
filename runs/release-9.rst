Run release-9: release 1.8
==========================

In the clone of run signoff-17, fast-forwarded to commit 9e882a6 (the
recorded rows and the pending list), ``make PRODUCT=lae1g signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5``, ``make PRODUCT=lae24 signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` and then ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` ran on the layouts of run
signoff-17, which make found up to date. The verdicts::

  SIGNOFF PASS lae-frozen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lae-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lae24: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lae1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared every recorded row (``lae1g``: ``PASS record 31
of 31 items passed``), and the lock check the locked limits.

Own scripts, each with the figure of run signoff-17:

=========  ========  ====================================================
Product    Passed    Open (signoff/pending)
=========  ========  ====================================================
lae24      12        check-targets (57.2 ps), check-view-sdc (3.41 ps at
                     TT), report-hold-buffers (2,758), report-power
                     (leakage 96.6 uW), report-spares (0.999%)
lae1g      17        check-targets (35.2 ps), report-hold-buffers (3,307)
base       12        report-hold-buffers (2,500), report-power (leakage
                     87.5 uW), eco-report-power (96.1 uW); the scripts
                     from report-power-test on were still running when
                     this record was written and are not reported
=========  ========  ====================================================

None that finished failed outside the pending list.
