Run signoff-10: re-closure with spare cells in the base layers
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 4b1bcb3:
release 1.2's RTL and flow with the 75 spare clusters of the spare plan
(doc/integration.rst, Spare cells) placed FIXED before global placement.
The frozen database was rebuilt at the fixed outline, the late kit update
ran as the ECO on it, and the views were written. The whole run took 75
minutes. Both variants passed::

  SIGNOFF PASS lae-frozen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lae-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All sixteen own scripts of that commit passed. The spare report
(``scripts/report_spares.py``, committed after 4b1bcb3) was run on the
run's final and ECO DEFs and passed on both. The figures were written to
runs/signoff.csv.

Spares
------

1,200 spares and 75 tie cells, 143.25 um2, 1.39% of the standard-cell
area (1.38% in the ECO database). Every spare and tie cell kept its
master and place from placement to the ECO's final layout, all FIXED and
all free. The nearest spare of each kind lies within 22.6 um of every
standard cell (worst: xor2, 22.60 um, at ``clkbuf_macro_94605`` on the
north edge; median 10 um, 99th percentile 15.8 um). Anchors on memories
moved up to 16.5 um, so the cluster spacing runs from 11.1 to 21.7 um.

Against release 1.2
-------------------

=====================================  ==============  ==============
Figure                                 signoff-9       signoff-10
=====================================  ==============  ==============
placed cells (frozen)                  61,649          63,150
cell area (um2)                        10,108.8        10,300.2
utilization (cells, taps, memories)    57.36%          57.97%
utilization without the spares                         57.52%
hold cells                             1,979           1,727
SLVT share                             0.59%           0.51%
standard-cell leakage at TT (uW)       59.9            60.1
standard-cell power at TT (mW)         8.905           8.983
total power (mW)                       57.86           57.94
setup SS / TT / FF func (ps)           +71.2 / +329.7  +71.7 / +298.3
                                       / +425.4        / +406.0
hold SS / TT / FF (ps)                 +35.4 / +19.7   +35.0 / +20.4
                                       / +12.6         / +12.2
clock skew (ps)                        31.6            31.3
ECO: banned before, after              1,297, 0        1,340, 0
ECO: frozen cells in place             97.90%          97.88%
ECO: setup SS func (ps)                +33.9           +23.5
=====================================  ==============  ==============

The spares add 1,275 cells, and the cell area grew by 191 um2 in all (143 um2 of
spares, the rest from the repairs around them). Hold cells fell by 252,
mostly ports (640 to 371); the spare clusters changed the placement, and
this run was not classed against the last one further. The flop spares
are sinks of the ``clk`` tree, whose skew stayed at 31 ps.

Open: the ECO's setup at SS is 10 ps lower than in release 1.2, with
every figure still inside its bar.
