Run route1g-1: the speed grade's first full layouts
===================================================

Placed timing at SS was within 5% of the period (-38.8 ps, run
place1g-1), so the RTL of release 1.5 went on to a full layout
(``make PRODUCT=lae1g final``, commit fe78d06) with the base's stages and
settings unchanged, the derivative's read-data port buffers (run hold24-1)
and the outline of run size1g-1. It routed clean and met timing in the
flow's own reports, and a partial sign-off run (``signoff run
signoff/lae1g.toml --only slack,clocks,electrical``) passed 36 of 36 slack
items and 13 of 13 electrical items. It missed the goal on hold cells:

================================  ==============  ==================  ================
Figure                            First layout    Branch margin 10    Final (0a091fa)
================================  ==============  ==================  ================
Setup at SS after the tree        -68.1 ps        -68.1 ps            +10.4 ps
Setup at SS, global route         +7.4 ps         +18.9 ps            +57.6 ps
Setup at SS, routed               +47.3 ps        +44.9 ps            +69.8 ps
Hold at FF, routed                +11.4 ps        +11.5 ps            +12.2 ps
Overflow, last global route       1 on 1 edge     5 on 5 edges        3 on 3 edges
DRC after detailed routing        0               0                   0
Hold cells                        2,304           not counted         1,647
Band write-data pins behind       125             66                  27
a delay cell
================================  ==============  ==================  ================

Hold cells by class in the first layout (``make PRODUCT=lae1g
report-hold-buffers``): memory inputs 484, ports 282 (``m_axi_rdata``
203), scan-in ports 34, registers across gates 515, across leaves 339,
scan across gates 129, across leaves 517, same leaf 4. The memory inputs
were three times the base's. Two causes were found.

The staging memories stayed on their leaves. The tree stage hangs each
memory up the clock tree until it leads the register mean, but only
while its inputs keep their setup margin on the placement estimate. The
staging memories' write data missed at every level there (-52.9 ps at
level 0), so they stayed 20 ps after the mean, and their inputs took 111
hold cells. The RTL fix of the window's coarse sums (run place1g-1) gave
staging memory 0 +55.2 ps one level up, where it now hangs, and staging
memory 1 +52.6 ps on its leaf, where the gate's enable (+60.9 ps) keeps
it.

The band memories' hold was taken at their pins. 125 of their 256
write-data pins were driven by a delay cell, which sat on the one-cycle
accumulate from their own read data. Their short paths start at the
forwarding word and at the write register's read, forward and lane bits
(``current[16]`` to ``current[19]``), which select the accumulate's
muxes. The routing stage now gives those registers' outputs a delay cell
ahead of the mux wherever their worst hold slack is under a margin
(``hold_branch_registers`` in the speed grade's settings), before the
global-route repair. At the repair's own margin of 10 ps, 41 of the 272
outputs took a cell and 66 pins still took one after extraction. At 30
ps 270 outputs take one, and 27 pins remain, where the extracted hold
fell below the routed margin. The branch cells are counted with the
other hold cells.

The band accumulate in the final layout, timed as in run loop-1 on the
speed grade's views (``PRODUCT=lae1g VIEW_DIR=build/lae1g/views/frozen``):
+86.3, +88.5, +69.3 and +73.5 ps for banks 0 to 3, no bit under zero.
The worst path (bank 2, ``rd_out[33]`` to ``wd_in[20]``):

==================================================  =========
Part                                                ps
==================================================  =========
Memory clock to read data                           239.8
Forwarding and lane select (NAND2, OA21, INV,       104.2
AO221)
16-bit add, full adders with carry skips            362.6
Saturation (NOR2, INV)                              36.6
Hold cell inside the lane insert (HB1xp67)          33.3
Lane insert (OA21) and wires                        67.0
Data path                                           843.5
Available: 1,000 less setup 50, uncertainty 37      912.7
and 0.3 of clock
Slack                                               +69.3
==================================================  =========

The loop therefore fits one cycle at 1 GHz without a register after the
memory, and the propagation bank, its queue and the 13-cycle commit
bound are unchanged. The speed grade's workload at a read latency of 250
gives ``propagate_cycles_per_block`` 1.76 (``make PRODUCT=lae1g
bench-workload-latencies``).

Threshold floor. The layouts above kept the base's floor of 65 ps, which
carries the late kit update's ECO. The speed grade takes no ECO, so its
floor is now 25 ps (commit 272a69d), for the difference between the flow's
timing and sign-off's and the spread between layouts. On the same routed
database:

==============================  ===========  ===========
Figure                          Floor 65 ps  Floor 25 ps
==============================  ===========  ===========
Setup at SS, flow               +65.0 ps     +25.0 ps
Setup at SS, sign-off           +68.7 ps     +29.0 ps
Hold at FF, sign-off            +11.9 ps     +11.9 ps
SLVT share                      2.67%        1.03%
Standard-cell leakage at TT     69.8 uW      62.5 uW
==============================  ===========  ===========

Sign-off here is ``signoff run signoff/lae1g.toml --only
slack,clocks,electrical``, which passed all 65 items.
