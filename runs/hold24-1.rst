Run hold24-1: the read data's hold on the derivative
====================================================

The derivative's first full layout (``make PRODUCT=lae24 final``, commit
946d9c4) routed clean with +87.3 ps of setup at SS, but took 2,797 hold
cells against the goal of 2,400 (``make PRODUCT=lae24
report-hold-buffers``). The input ports took 963 of them, 879 on
``m_axi_rdata`` against 244 in the base.

On the tree's placement estimate each read-data bit's capture register
(``u_fetch.u_port.r_slot0`` and ``r_slot1``) was clocked 25.8 ps after the
port budget's reference register at FF, early against late with OCV, where
the base has 17.6 ps. The port path itself, a BUFx4 LVT port buffer and a
short wire, took 29 ps. With the 8 ps hold uncertainty every one of the 512
captures missed hold by up to 20 ps, 1.7 hold cells a bit. Swapping the
256 read-data port buffers on the tree database (no repair) gave, at FF for
hold and SS for setup on the estimate:

=====================  ============  ===========  ======================  ===========
Port buffer            Worst hold    Mean hold    Captures under 10 ps    Setup at SS
=====================  ============  ===========  ======================  ===========
BUFx4, LVT (base)      -20.0 ps      -14.2 ps     512 of 512              +589.1 ps
BUFx2, RVT             -18.8 ps      -11.2 ps     512                     +561.5 ps
HB1xp67, RVT           -6.8 ps       +8.1 ps      326                     +465.4 ps
HB2xp67, RVT           +2.9 ps       +18.0 ps     83                      +448.4 ps
HB3xp67, RVT           +14.3 ps      +29.6 ps     0                       +428.9 ps
=====================  ============  ===========  ======================  ===========

The read data's buffers are now the kit's RVT delay cell HB3xp67, kept
from resizing (``port_hold_buffers`` in the derivative's settings), so one
cell both buffers each bit and carries its hold. The base keeps its BUFx4
port buffers. The same flow then gave (routed database, sign-off not run):

=============================  =================  ==================
Figure                         first layout       read data on HB3
=============================  =================  ==================
Hold cells                     2,797              1,512
Memory inputs                  173                37
Ports (m_axi_rdata)            963 (879)          324 (235)
Scan-in ports                  32                 35
Registers across gates         537                437
Registers across leaves        535                197
Scan across gates              137                124
Scan across leaves             363                351
Same leaf                      6                  7
Setup at SS, routed            +87.3 ps           +110.0 ps
Hold at FF, routed             +12.4 ps           +12.2 ps
Register spread at FF          49.1 ps            34.8 ps
DRC                            0                  0
=============================  =================  ==================

The other classes fell too, because the global-route hold repair no longer
started from 1,185 failing ends led by the read data, and the tree came out
with less spread. Segment registers (``u_sad.segment``) took 223 cells
across leaves from the coarse ring in the first layout; that class is 197
in all now. What the second layout's tree owes to chance in the placer and
tree builder rather than to the port change was not separated.
