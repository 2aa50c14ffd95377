Run floor-1: the floorplan with the window beat buffer
======================================================

The window beat buffer and the existing-value register add about 2,200
um2 of cells. The outlines are locked, so the floorplan script's check of
52% plus or minus 0.5 points stopped the flow: the netlists fill 59.16%
(base), 58.73% (derivative) and 59.23% (speed grade). The setting follows
the netlists now (59.2% and 58.7%), and the floorplan check holds them.

=============================================  ======================  ==========
Try                                            Result                  Kept
=============================================  ======================  ==========
no fence                                       routed, setup at SS     no
                                               +65.1 / +65.1 / +25.0
                                               ps, but 688 of 1,047
                                               array registers out of
                                               the SAD column (449 of
                                               1,620, 815 of 1,047)
every SAD cell fenced into the column top,     7,139 nets cross the    no
58.0 um                                        fence's edge over
                                               4,132 tracks; global
                                               routing fails
engines, segment and select fenced into        no overflow, 0 DRC      yes
the column's foot beside the memories'         markers, floorplan
read data pins, 58.0 um                        check passes
=============================================  ======================  ==========

Without a fence the window unit's cells took the column between the window
memories, where the memories' write data pins are, and placement pushed
the engines west. The memories' read data pins are the lower 37 um of each
memory and the write data pins the 37 um above them, so the array belongs
at the column's foot and the buffer above it. The fence's cells join it in
the global placement stage, because scan insertion replaces the flops of
the floorplan's group (118 of 5,236 were left).

With the fence at the foot (commit 6dd7daa, main's build):

=========================  ======  =======  =======
Figure                     lae     lae24    lae1g
=========================  ======  =======  =======
setup at SS after the      +65.0   +65.0    +25.0
threshold stage, ps
hold at FF, ps             +11.1   +13.1    +10.5
global route overflow      none    none     none
detailed route DRC         0       0        0
=========================  ======  =======  =======

The read data ports of the derivative and the speed grade now get a buffer
in timing-driven placement, which the port hold buffer takes over.
