Run route-1: first routed layout
================================

The RTL after the budget and drain-word changes, taken from a clean clone
through ``make place route`` on 8 threads (about 2.5 minutes of tool time:
63 s clock tree, 20 s global route, 21 s detailed route).

========================================  ===============  ==============
Figure                                    After placement  After routing
========================================  ===============  ==============
setup WNS at SS                           -9.1 ps          +43.6 ps
setup TNS at SS                           -14.1 ps         0
hold at FF                                                 +6.6 ps
hold at SS                                +16.5 ps         +25.4 ps
clk arrival spread at SS                                   58.5 ps
clock-pin slew at TT (worst)                               43.2 ps
port registers beyond 30 ps of the mean                    0
global route overflow                                      2 tracks on 2 edges, none short of tracks
router violations                                          0
antenna violations                                         0
========================================  ===============  ==============

Placement figures use ideal clocks and no repair. Routed figures come from
the layout tool's own timer with propagated clocks after repair. They are
not sign-off figures. The placed worst paths are the 40-bit address
arithmetic of ``u_fetch.u_current`` (``pair_addr[39]``, -9.1 ps).

The synthesized netlist has 54,036 standard cells at N = 15, on a die of
214.9 by 143.9 um at 51.997% utilization.

The full sign-off has not been run on this layout. The GDS merge, the
hand-off views and the project's own sign-off scripts do not exist yet.

The floorplan check failed this layout: the 2.16 um macro grid left gaps
of 1.2 um between stacked memories and at the north edge, which are
neither abutting nor 14 um of rows. Run route-2 has the fix.
