Run size24-1: first synthesis of the derivative
===============================================

The RTL of commit 6119755 was synthesized with ``LAE_ENGINES`` = 24 on the
updated kit (``make PRODUCT=lae24 synth``): every Liberty is the kit
update's copy, whose banned masters are marked dont_use and are also given
to synthesis by name, and the wire estimate uses the raised M2 to M7
capacitance. The netlist holds none of the 58 banned masters. Counts are
standard-cell instances of the written netlist with the clock gates and
without the ten macros, at the slow corner and 1.25 ns.

==============================  ===========  ==========  ===========
Figure                          Plan         lae24       lae (1.4)
==============================  ===========  ==========  ===========
Cells                           about 61,000 62,603      55,774
Flops                                        15,035      13,881
Clock gates                                  290         264
Standard-cell area              9,400 um2    9,469.7 um2 8,563.2 um2
SLVT share                                   2.34%       2.05%
Worst slack, ideal clocks                    -208.9 ps   -285.3 ps
==============================  ===========  ==========  ===========

Nine engines more cost 6,829 cells and 906.4 um2, about 759 cells and
101 um2 an engine against run size-1's 560 and 89, because the memory
clock gates and the rounded QP step came in since and the updated kit
takes some cells a size up. The worst slack before any repair is the
fetch unit's 40-bit address adder, as in the base.

Outline. At 52% of 9,469.7 + 7,744.7 um2 the core needs 33,104.6 um2. Of
the row counts near 3:2, 550 rows (148.5 um) with 4,128 sites (222.912 um)
come nearest: 33,102.4 um2, 52.003% and an aspect ratio of 1.5011, inside
the locked bounds (32,300 to 34,000 um2, 1.48 to 1.52). The outline is
fixed there (``flow/lae24.tcl``) and pinned as width and height goals in
``signoff/lae24.toml``.
