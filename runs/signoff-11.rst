Run signoff-11: three variants, with the QP change on metal
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 888ea8f:
the RTL with the rounded QP offset step, the base built with release
1.2's step (``LAE_QP_TRUNCATE``) and the spare clusters, the late kit
update as the ECO on it, the QP change on metal on the ECO database
(run metal-1), and the views of all three. The run took about two hours,
of which the views took 30 minutes. The verdicts::

  SIGNOFF PASS lae-frozen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lae-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL lae-metal (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
          fail slew/func/SS: 6 pins over; worst spare_10_nor2_1/B 0.3523 ns (at most 0.32), _089708_/B 0.3523 ns (at most 0.32)

The one violation is of class slew, on two kept nets of the QP pass that
the patch loaded: ``u_qp.scaled_top[1]``, driven by the SN output of an
FAx1, took two spares, one 26 um away. Commit 2639b3d gives each kept net
that a patch reads a spare buffer next to its driver (run metal-1, fourth
patch); run release-4 repeats the whole run on it. Every own script on
the frozen and ECO databases passed, and so did the spare report on all
three. The own scripts on the metal database ran on the failing patch and
are not figures of the release.

Figures of the frozen and ECO databases
---------------------------------------

=====================================  ==============  ==============
Figure                                 frozen          ECO
=====================================  ==============  ==============
placed cells                           64,089          65,372
cell area (um2)                        10,354.0        10,409.5
utilization, with / without spares     58.14 / 57.69%  58.32 / 57.86%
hold cells                             2,155           2,155
SLVT share                             0.34%           0.34%
standard-cell leakage at TT (uW)       58.9            58.9
standard-cell power at TT (mW)         9.116           9.176
total power (mW)                       58.07           58.14
setup SS / TT / FF func (ps)           +71.7 / +295.2  +35.9 / +292.2
                                       / +402.1        / +401.0
setup SS / TT / FF shift (ps)          +1,069 / +1,129 +1,068 / +1,128
                                       / +1,162        / +1,161
hold SS / TT / FF (ps, both modes)     +33.7 / +19.3   +33.8 / +19.4
                                       / +12.4         / +12.4
clock skew (ps)                        29.7            31.3
banned before, after                                   1,283, 0
frozen cells in place                                  98.00% of 64,099
=====================================  ==============  ==============

Hold cells by class (make report-hold-buffers, placement parasitics)::

  class                      buffers  chains without_min without_mean   with_min  skew_mean
  memory_input                   204     169      -45.6      -10.2      -11.9       62.7
  port_other                     747     481      -48.4       -5.1       -1.0      199.1
  port_scan_in                    29      19      -76.2      -13.3       -1.6      230.7
  register_across_gate           465     365      -32.9        3.3       -7.2       59.8
  register_across_leaves         260     225      -14.8        6.9        2.4       51.9
  scan_across_gate               122     111      -45.3        8.4       -8.8       56.0
  scan_across_leaves             320     298      -14.2        9.9        4.4       51.1
  scan_same_leaf                   8       8       11.4       13.5       25.2       61.3

The hold cells rose from 1,727 in run signoff-10 to 2,155, 29 under the
goal of 2,184, mostly on input ports (371 to 776) and memory inputs (108
to 204). The RTL change adds 139 cells to synthesis and the kept nets are
dont_touch, which moved the placement; the rise was not traced further.
The view SDC check agrees with sign-off within 1.1 ps in all 18
comparisons with the kit's Liberty, where release 1.2 needed sign-off's
Liberty copies in mode shift.

Release run release-4
---------------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on a clean clone
of commit b5c1511, which holds the buffered patch (2639b3d), the metal
variant of the power report (16c3fa8) and this run's record. The frozen
and ECO databases came out identical to this run's, and the metal one
identical to run metal-1's fourth patch. Under the release bars::

  SIGNOFF PASS lae-frozen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lae-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lae-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed on all three (29 of 29 figures each within 2% of
this run's record), and all 24 own scripts passed, among them the
spare report, power report, scan shift, targets, banned-cell check and
equivalence proof on the metal database. The patched database's figures
are those of run metal-1's fourth patch; its power is 58.14 mW.
