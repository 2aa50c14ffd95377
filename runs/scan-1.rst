Run scan-1: scan chains stitched after the clock tree
=====================================================

In the signed-off layout (commit 4b8c898) hold repair added 10,528
buffers, 15% of the instances. Counted by the pin that each buffer's
fan-out reaches, 6,907 served scan inputs only (shift mode), 3,508
functional inputs only and 113 both. The chains were stitched by location
after the first global placement, before the tree, so a flop's output often
fed the next flop's scan input across two leaves, and the capture leaf's
late arrival against the launch leaf's early one made a hold miss at FF
(8,184 of 13,878 hops were skewed by more than 3 ps).

flow/scan_reorder.tcl now runs in the clock tree stage, after the tree and
before the first repair. It gives whole leaves to the 16 strips from west
to east, splits the leaf on a strip's edge to keep 868 to 869 flops a chain,
keeps the 120 pclk flops and the lockup latch at the head of chain 15,
places each leaf in its strip's walk where it costs least (wire plus
1.5 um for each ps of hop skew over 3 ps at FF) and orders flops within a
leaf by distance. A hop from a later leaf into an earlier one is the safe
direction for hold. The run below is the signed-off RTL with only this
change.

===========================================  ======================  ======================
Figure                                       4b8c898                 scan-1
===========================================  ======================  ======================
scan hold buffers, CTS / global / detailed   4,451 / 1,129 / 1,327   196 / 102 / 234
functional hold buffers, same stages         2,385 / 1,021 / 102     2,337 / 1,395 / 256
buffers serving both                         113                     3
all hold buffers                             10,528                  4,523
their area                                   838.2 um2               378.2 um2
their output wire, routed                    7,471 um                4,224 um
their power (sign-off workload)              179.7 uW                128.7 uW
instances without fill, taps, memories       70,052                  64,173
final utilization                            59.7%                   58.2%
hops within one leaf, of 13,878              5,103                   13,290
scan wire, port to port (estimate)           31,293 um               31,108 um
sign-off setup at SS, func / shift           +47.6 / +1,081 ps       +51.6 / +1,098.5 ps
sign-off hold at FF, func / shift            +11.5 / +11.5 ps        +12.3 / +12.3 ps
===========================================  ======================  ======================

The shift run through all 16 chains passes on the final netlist and fails
when given the placement's chain order, and the floorplan check passes on
the placed layout, which keeps its own chain lists. The sign-off command's
slack check passed 36 of 36 items and its power check 58.57 mW.

Functional hold buffers rose by 480. The repair after the tree left setup
at -36.6 ps at SS (+53.2 before), so the repair at global route resized
more cells and more functional hold fixes followed; setup recovered to
+41.2 ps after routing. The cause was not proved. Of the 532 scan buffers
left, 490 sit on the about 550 hops between leaves and 42 on the paths from
``scan_in``, whose minimum input delay is 0 at the mean clock arrival.
