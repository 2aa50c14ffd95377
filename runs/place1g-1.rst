Run place1g-1: the speed grade at placement, and its RTL fixes
==============================================================

The speed grade's first placement (``make PRODUCT=lae1g place picture``,
commit e88366d with the failing-endpoint table of commit b548bcf's
placement report) takes the base's floorplan on the outline of run
size1g-1 (217.836 by 144.99 um). The macros keep the base's places
relative to the core's edges: the window memories hang from the north
edge with the SAD column between them, the band memories stand in the
north-east, the staging memories in the south-east corner, and the pins
keep the base's sides and order. No macro or channel was moved, because
no placed path or crowded region asked for it.

Placed timing at SS with scan flops, clock gates, OCV, the 37 ps
uncertainty and ideal clocks: worst setup -38.8 ps, total -234.8 ps, 11
failing endpoints in four classes (``placed_failing.txt``). Cells are
those on the data path, and the wire share is the nets' part of its
delay on the placement estimate:

================================  =========  =====  =======  ======  ===========================================
Class (end unit, start unit)      Endpoints  Worst  Cells    Wires   Start and end registers
================================  =========  =====  =======  ======  ===========================================
Staging memory 1 write data,      6          -38.8  15-20    4.3%    ``u_fetch.u_window.win_wr_data`` to
window coarse sums                                                   ``u_stage_mem1`` ``wd_in``
Fetch address walk                2          -38.7  34-36    0.2%    ``pair_addr[5]`` to ``pair_addr[38]``
QP budget                         2          -16.7  35       0.2%    ``u_qp.sum_min`` to ``budget_high[31]``
Result drain page                 1          -7.1   23       0.2%    ``drain_page[0]`` to ``drain_page[26]``
================================  =========  =====  =======  ======  ===========================================

All four are logic depth, not wire. Each is a carry chain that synthesis
built as a ripple: the coarse sum of three operands (eight full adders,
then a three-way mux and the wire to the memory), the address walk's
24-bit high part (the carry select of the RTL folded back into one adder
behind the low sum), the QP budget's 33-bit add and the drain page's
28-bit increment (a chain of 22 AND gates). The band accumulate that run
loop-1 found at -171 ps on the base is not among them: the 1.0 ns
synthesis built its add for speed (+75 ps placed). Within 5% of the
period the next classes were the SAD engines' row sums (``half_sum_q``,
+19.6 to +46 ps) and the intra predictor (+44 ps).

The placed fill of 11 um tiles in tenths, north at the top (``M`` a
memory)::

   0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
   M M 4 2 M 2 6 6 6 2 3 0 M 0 0 M 0 0 M M
   M M 6 1 M 3 5 5 6 5 6 3 M 0 0 M 2 1 M M
   M M 6 1 M 4 5 5 5 6 5 3 M 0 0 M 2 3 M M
   M M 1 0 M 1 3 4 5 5 6 2 M 0 2 M 1 4 M M
   M M 0 0 M 2 5 5 5 5 6 3 M 1 4 M 2 5 M M
   M M 0 0 M 4 5 5 6 5 5 2 M 2 4 M 2 5 M M
   M M 0 0 M 4 5 5 6 5 5 3 M 2 4 M 2 6 M M
   0 0 6 3 1 4 4 5 5 4 4 3 0 3 4 1 3 5 0 0
   4 5 6 6 5 5 6 5 3 5 6 3 1 5 4 6 6 5 5 0
   5 6 5 6 6 6 6 6 3 4 5 5 5 6 3 4 6 5 4 0
   6 5 5 4 5 6 5 5 4 4 5 5 5 5 2 3 5 5 3 0
   2 4 4 5 5 6 5 4 4 5 6 5 5 3 0 M M 3 M M
   1 2 5 6 6 5 4 4 3 2 4 6 6 5 4 M M 0 M M

No tile is above 0.6. The first full layout's global route (run
route1g-1) ended with 1 track over on 1 gcell edge, at the staging
memories' pins (x 182 um, y 2 um). The viewer's routing heat map cannot
be drawn offscreen here, so the map above and the router's list of
overflowing edges stand in for it. The layout picture is
``doc/images/lae1g_placed.png``.

Fixes. Each class was fixed at its cause in the RTL, behind the define
``LAE_1GHZ`` (commit 0a091fa), before any flow setting changed. None adds
a stage, so every output keeps its cycle:

- Window coarse sums: the three operands are carry-saved and the upper
  four bits chosen by the carry out of the lower six; staging write data
  is chosen by the beat type alone, since a memory takes it only where it
  writes.
- Address walk: the high part's increment and decrement are built from
  carries of six-bit groups and kept as nets of their own, and one select
  of the high part serves all four next addresses.
- QP budget: carry select on the upper 16 bits.
- Drain page: the increment is split after bit 13, with the low half's
  all-ones flag registered a cycle ahead (``page_carry`` is never set in
  two cycles running; an assertion checks the flag wherever it is used).
  The fetch unit's ``reads_out`` count, the next class after the tree
  (-26.4 ps), takes its two steps from the register alone.

After the fixes (``make PRODUCT=lae1g place``, commit 0a091fa):

=====================================  ==========  ===========
Figure                                 Before      After
=====================================  ==========  ===========
Worst setup, SS, ideal clocks          -38.8 ps    +9.7 ps
Total negative setup                   -234.8 ps   0
Failing endpoints                      11          0
Staging memory 1 write data            -38.8 ps    +62.3 ps
Address walk ``pair_addr``             -38.7 ps    +84.4 ps
QP budget                              -16.7 ps    over +96.7
Drain page                             -7.1 ps     over +96.7
Standard-cell area, synthesis          8,680.7     8,777.9 um2
Utilization at the start               52.01%      52.31%
=====================================  ==========  ===========

The worst placed endpoints are now the window unit's job address
(``u_fetch.u_window.job_addr[39]``, +9.7 ps) and the SAD engines' row sums
(+21.0 ps). Endpoints over +96.7 ps are not listed by the report. The base's and the derivative's netlists are bit for bit
those of release 1.5, because the base form of every changed line is
untouched, so neither is rebuilt for these changes. Layout went on to
routing (run route1g-1).
