Run signoff-12: the gated memories on a new base
================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on a clean clone
of commit c7dcc98: the RTL with each memory's clock gate and the rounded
QP offset step as its only form, the layout with the tree and routing
stages of runs gate-3 and gate-4, the late kit update as the ECO on it,
the views of both databases, the sign-off command on both, and the own
scripts. The verdicts::

  SIGNOFF PASS lae-frozen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lae-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All 18 own scripts passed, among them the power report with each memory's
clock-pin edges and its failure test (a layout whose band memory 0 gate
enable is tied high fails on that memory), the hold-buffer report, the
spare report on both databases and the view SDC check. The run took 96
minutes: the layout, ECO and views 16, the two sign-off runs 18 and 22,
the own scripts 39. The figures below are the record's, written to
runs/signoff.csv for lae-frozen and lae-eco; its lae-metal rows stay
release 1.3's (run signoff-11), since the metal variant is not run.
A development build of commit ccab870 (the same flow inputs) gave the same
figures in every row before the record run.

Figures of the frozen and ECO databases
---------------------------------------

=====================================  ==============  ==============
Figure                                 frozen          ECO
=====================================  ==============  ==============
placed cells                           63,191          64,996
cell area (um2)                        10,266.2        10,366.1
utilization, with / without spares     57.86 / 57.41%  58.18 / 57.73%
hold cells                             1,803           1,814
SLVT share                             0.73%           1.18%
standard-cell leakage at TT (uW)       62.4            68.5
memories' own power at TT (mW)         4.871           4.877
standard-cell power at TT (mW)         8.885           8.972
total power (mW)                       39.76           39.85
setup SS / TT / FF func (ps)           +73.7 / +326.2  +65.2 / +326.3
                                       / +415.9        / +414.1
setup SS / TT / FF shift (ps)          +1,080 / +1,136 +1,080 / +1,136
                                       / +1,166        / +1,165
hold SS / TT / FF (ps, both modes)     +33.4 / +20.1   +33.4 / +20.3
                                       / +12.0         / +12.0
clock skew (ps)                        52.8            54.2
clock-pin slew at TT (ps)              41.1            41.9
static IR drop                         0.69% (4.85 mV) 0.69% (4.85 mV)
banned before, after                                   1,278, 0
frozen cells in place                                  97.98% of 63,201
=====================================  ==============  ==============

Memory power by memory and clock-pin edges in the power run, against the
enabled cycles of ``make memory-use`` (frozen database; the ECO's memory
figures differ by 0.006 mW in all, in read-data switching)::

  memory                mW      edges   enabled  wider  rate
  u_fetch.u_stage_mem0  0.264    3,392    3,392      0   6.08%
  u_fetch.u_stage_mem1  0.360    5,728    5,728      0  10.27%
  u_prop.u_band_mem0    0.197    1,746    1,746      0   3.13%
  u_prop.u_band_mem1    0.197    1,757    1,757      0   3.15%
  u_prop.u_band_mem2    0.197    1,738    1,738      0   3.12%
  u_prop.u_band_mem3    0.198    1,755    1,755      0   3.15%
  u_sad.u_coarse_mem    1.195   25,664   25,664      0  46.03%
  u_sad.u_cur_mem       0.825   17,280   17,280      0  30.99%
  u_sad.u_win_mem0      0.719   15,104   15,104      0  27.09%
  u_sad.u_win_mem1      0.720   15,104   15,104      0  27.09%
  all                   4.871   89,268   89,268      0  16.01%

Hold cells by class (make report-hold-buffers, placement parasitics)::

  class                      buffers  chains
  memory_input                   150     150
  port_other                     318     300
  port_scan_in                    28      15
  register_across_gate           566     454
  register_across_leaves         242     232
  scan_across_gate               117     102
  scan_across_leaves             378     332
  scan_same_leaf                   4       4

The three goals of the memory gating are met: the memories' own power
(4.871 mW, at most 6.9), the standard cells (8.885 mW, at most 9.30) and
the total (39.76 mW, at most 42.5), and the goals of releases 1.2 and 1.3
are kept. The rtl check leaves 437 of 43,120 compare points (frozen) and 439 (ECO) to random cycles.
The view SDC check agrees with sign-off within 2 ps in all 12 comparisons
with the kit's Liberty (widest +1.99 ps, ECO hold in mode shift at SS).

Release run release-5
---------------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on a clean clone
of commit 8e9e61c, which holds this run's record. Under the release bars::

  SIGNOFF PASS lae-frozen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lae-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed on both, and every figure equals this run's; all
18 own scripts passed.
