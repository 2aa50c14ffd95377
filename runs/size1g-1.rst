Run size1g-1: first synthesis of the 1 GHz speed grade
======================================================

The RTL of release 1.5 (commit 86fe50c, no define for the speed grade
yet) was synthesized with ``clk`` at 1.0 ns on the updated kit (``make
PRODUCT=lae1g synth``, commit fe78d06): every Liberty is the kit update's
copy, its banned masters are dont_use, and the wire estimate uses the
raised M2 to M7 capacitance. The netlist holds none of the banned masters.
Counts are standard-cell instances of the written netlist with the clock
gates and without the ten macros, at the slow corner.

==============================  ==================  ==============  ===========
Figure                          Plan                lae1g, 1.0 ns   lae (1.4)
==============================  ==================  ==============  ===========
Cells                           about 60,000        57,779          55,774
Flops                                               13,881          13,881
Clock gates                                         264             264
Standard-cell area              8,800 to 9,500 um2  8,680.7 um2     8,563.2 um2
SLVT share                                          4.08%           2.05%
==============================  ==================  ==============  ===========

The shorter clock cost 2,005 cells and 117.5 um2, less than the plan
expected, and the area lies 119 um2 under the plan's range. Synthesis
reports the clock missed by 133 ps on its own layout estimate, on the
core reset synchronizer's fanout to the registers (``u_rst_sync_core`` to
``u_seq.cfg_strength``), whose buffer tree it leaves to layout, so the
estimate's worst path says little about the data paths. Those are judged
at placement (run place1g-1).

Outline. At 52% of 8,680.7 + 7,744.7 um2 the core needs 31,587.3 um2. Of
the row counts near 3:2, 537 rows (144.99 um) with 4,034 sites (217.836
um) come nearest: 31,584.0 um2, 52.006% and an aspect ratio of 1.5024,
inside the locked bounds (31,300 to 34,600 um2, 1.48 to 1.52). The
outline is fixed there (``flow/lae1g.tcl``) and pinned as width and
height goals in ``signoff/lae1g.toml``. The floorplan's tolerance of 0.5
points then leaves 156 um2 of synthesized cell area for the speed grade's
RTL changes.
