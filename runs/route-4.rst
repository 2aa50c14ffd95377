Run route-4: the address walk and the new grid
==============================================

Run route-3 took the grid of commit 92775b8 to detailed routing at the RTL
of commit e50db80. Placement moved the current-block address walk to
-105.4 ps, and it stayed the only failing path after routing::

  Startpoint: u_fetch.u_current.stride_back[0]$_DFF_P_
  Endpoint: u_fetch.u_current.pair_addr[39]$_DFFE_PP_
                               -32.0   slack (VIOLATED)

The path ran through a 40-bit adder in every earlier run as well, with
results from -32.0 to +28.5 ps after routing. The steps of the walk are
whole beats below 64 KB, so each candidate sum now covers bits 15:5, and
its carry selects bits 39:16 from the address, its increment or its
decrement (commit 9042622). A SAT miter in Yosys proved the five new sums
equal to the 40-bit ones for every address and stride, and a miter with a
wrong decrement failed. All bench runs passed with unchanged figures.

==============================  =============  ============
Figure                          route-3        route-4
==============================  =============  ============
standard cells (synthesis)      54,341         53,847
die                             216.5 x 143.1  215.136 x 143.37 um
placed setup WNS at SS          -105.4 ps      not reported
routed setup WNS at SS          -32.0 ps       +7.1 ps
routed setup TNS                -68.8 ps       0
routed hold at FF               -5.6 ps        +5.1 ps
global route overflow           8 tracks       8 tracks
router violations               0              0
==============================  =============  ============

The placed report was not rebuilt for route-4. Routed figures are the
layout tool's. After routing the worst
setup path is the band accumulate into ``u_prop.u_band_mem3`` (+7.1 ps),
the path that the specification names as a risk.

Run signoff-2 then took this layout through the full sign-off. It passed
26 checks, ir among them (1.27% at 8.9 mV, against 6.64% in run
signoff-1), with setup +15.1 ps at SS and clock-pin slew 39.9 ps. It
failed three:

* slack: hold in mode shift, ``presetn`` into the APB reset synchronizer's
  first stage, -4.5 ps at FF. The layout steps read only the func
  constraints, which cut that hold check, so nothing repaired it. The
  layout steps now time the reset pins' hold as mode shift does.
* drc: 62 markers of V7.M7.EN.1 along the south edge, in 66 of the die's
  330 windows. The new M8 straps start 0.2 um from the edge, and the M7
  straps ended at the lowest one, which left the last V7 cut of each
  without its 11 nm end enclosure. The M7 straps now run from edge to edge.
* record: no row in ``runs/signoff.csv`` yet.
