Run place24-1: the derivative's floorplan at placement and global route
=======================================================================

The derivative's first layout (``make PRODUCT=lae24 route-global``, commit
946d9c4) was judged at placement and global route before any detailed
routing. The floorplan is the base's arrangement on the outline of run
size24-1 (222.912 by 148.5 um): the south band is 64.2 um high, the window
memories hang from the north edge, and with the base's channels the SAD
column between them is 78.75 um wide. The floorplan script's own check puts
the array's placed area at 3,526 um2 (24 engines at 107 um2 and 958 um2 of
the rest), which needs a column of 69.7 um at the placement density of 0.60.

Placement. Standard cells by region, after detailed placement (cell area
over the region's area; the base from run release-5's placement):

==========================  ===========  ===========  ==========
Region                      lae24        lae (1.4)    lae24 area
==========================  ===========  ===========  ==========
SAD column                  48.1%        41.4%        3,180 um2
South band                  43.7%        42.5%        6,258 um2
West channel                41.7%        44.8%        773 um2
Accumulator channel         34.5%        32.9%        582 um2
==========================  ===========  ===========  ==========

Every one of the 1,224 engine registers and the 248 segment registers lies
in the column. Of the minimum select's 217 registers, 12 stand up to 6 um
south of the column's south end (x 111 to 119 um, y 58 to 61 um), beside
the record and control registers of the array that the south band holds in
the base too. The AXI read-data registers (``u_fetch.u_port.r_slot*``)
occupy x 45.5 to 90.9 um and y up to 38.1 um, and no register of the array
lies among them.

The map below gives the placed cell fill of 11 um tiles in tenths, north at
the top (``M`` a memory), from the placed database::

   0 0 0 0 0 0 0 0 2 1 0 0 0 0 0 0 0 0 0 0 0
   M M 3 0 M 0 4 5 6 6 3 3 M M 0 M M 1 0 M 0
   M M 6 1 M 0 5 5 6 5 5 6 M M 0 M M 3 3 M 0
   M M 5 1 M 3 5 5 4 5 5 6 M M 0 M M 3 1 M 0
   M M 5 1 M 4 5 5 5 5 5 5 M M 0 M M 4 3 M 0
   M M 5 1 M 3 5 5 5 5 5 6 M M 2 M M 5 3 M 0
   M M 6 1 M 2 6 5 5 5 6 6 M M 4 M M 3 3 M 0
   M M 6 1 M 1 5 5 6 5 5 6 M M 6 M M 5 2 M 0
   0 3 6 3 3 3 5 5 5 4 4 5 0 0 4 2 3 5 3 0 0
   2 5 6 5 6 6 5 6 5 4 3 5 5 3 5 5 5 5 5 2 0
   4 4 5 5 5 6 5 6 6 2 3 6 5 5 5 5 5 5 5 2 0
   4 5 5 5 4 5 6 6 5 5 4 6 5 6 4 2 5 5 5 1 0
   2 4 4 3 5 5 4 5 3 5 5 5 5 4 0 0 M 1 1 M 0
   1 0 4 3 6 6 5 5 3 2 4 5 6 6 4 0 M 0 0 M 0

Placed timing at SS, ideal clocks, with scan flops, clock gates, OCV and
uncertainty: worst setup +6.4 ps, on the fetch unit's 40-bit address adder
(``u_fetch.u_current.stride_beats[0]`` to ``pair_addr[39]``, as in the
base), then +18.8 and +25.4 ps on the next two bits of that adder and
+67.8 ps on ``write_two``; the first array path is an engine's
``half_sum_q`` at +120.0 ps.

Global route. The routes converged with 8 tracks over on 8 gcell edges
after six rounds (6,429 tracks over on the first routes), all in the bottom
6 um of the south band at x 140 to 188 um, where the AXI write-data pins
meet the staging memories' channel; the base's last route had a similar
handful there. Setup at SS on the routes' parasitics was +74.6 ps, hold at
FF +0.1 ps before the routing stages' repair. The viewer's routing heat map
could not be drawn here (it is not filled without the interactive
window), so the map above and the router's list of overflowing edges stand
in for it.

Segment nets after routing (the same floorplan, run hold24-1's layout):
248 nets, 10.7 um long on average, 9.8 um median and 43.5 um at most,
against 176 nets of 11.3, 9.1 and 38.7 um in the base.

The floorplan was kept, and detailed routing followed (run hold24-1).
