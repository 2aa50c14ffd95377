Run hold-7: hold cells of release 1.8, causes and two trials
============================================================

Release 1.8's layouts take more hold cells than release 1.7's: 2,500 in
the frozen base against 1,911 and 3,307 in ``lae1g`` against 2,054 (goal
2,184, ``make report-hold-buffers``). The figures below are from builds of
commit 4b73d23 and of release 1.7 (commit a3193c7) at two threads, read
with the flow's own timer and the hold report, and from the final DEFs.

Read data in the base (761 cells on ``m_axi_rdata``)
----------------------------------------------------

Each read data bit still reaches two registers, ``u_fetch.u_port.r_slot0``
and ``r_slot1``, in both releases. The window beat buffer, fed from the
slots, now draws them east of the pins and spreads them, so their clock
comes later than the input budget's reference register:

====================================================  ===============  ===============
Read data slots                                       release 1.7      release 1.8
====================================================  ===============  ===============
slot registers, x by y (um); pins at x 27.6 to 76.6   45.7-96.6 by     91.7-135.5 by
                                                      26.7-40.8        1.9-35.1
pin to register, median                               50.5 um          77.3 um
slot clock against the reference at FF, mean          -9.9 ps          +9.2 ps
port buffers as delay cells / as BUFx4                241 / 15         36 / 220
mean hold slack without hold cells                    +25.4 ps         -10.1 ps
====================================================  ===============  ===============

In release 1.7 the repair made most port buffers delay cells, one for both
slots; in release 1.8 most stay BUFx4 and each slot register is padded on
its own (688 cells on one slot's branch).

Trial: ``port_hold_buffers {m_axi_rdata* HB3xp67_ASAP7_75t_R}``, as in the
derivative (run hold24-1). The read data class fell from 468-761 to 0-61
cells in four builds, with setup and leakage unchanged, but the totals
moved with the clock tree (2,666 and 1,973 on two placements, 1,737 with
the tree of the build before the change kept), and one build put a port
register 34.8 ps from the mean. Not adopted.

Memory inputs in ``lae1g`` (1,143 cells)
----------------------------------------

====================  ============  ============  =========================================
Memory                release 1.7   release 1.8   tree stage's choice, 1.7 -> 1.8, lead at FF
====================  ============  ============  =========================================
band memory 1         1             328           2 levels up, -10.9 ps -> leaf, +21.2 ps
band memory 3         67            183           2 levels up, +5.4 ps -> leaf, +22.8 ps
window memory 0       31            212           2 levels up, -18.8 ps -> +1.6 ps
current memory        12            121           2 levels up, -16.2 ps -> -0.1 ps
====================  ============  ============  =========================================

The tree has 19,726 sinks against 13,837 with the same depth, so two
levels above the SAD memories' leaf no longer puts them ahead of the mean.
The band memories stay at the leaf because their input setup at 1 GHz fell
to 33 ps one level up, below the 35 ps that the choice keeps. The register
spread at FF rose from 30.9 to 52.4 ps (base 26.9 to 36.9), which was not
traced.

Trial: ``macro_clock_levels_up 3`` for ``lae1g``: 3,102 hold cells (757 on
memory inputs; coarse, current and window 0 memories 2, 24 and 0), but 949
across gates against 796, setup at SS before power recovery +35.7 ps
against +49.6 and leakage 91.9 uW against 88.8. One build; not adopted.

Not run: sign-off, the targets check or equivalence on any trial layout,
the ECO and ``lae24``.
