Run metal-1: the QP offset change on metal layers
=================================================

The change to step 4 of the QP pass (specification, QP pass) was made on
the ECO's routed database with the spares of the base, by ``make
metal-eco`` in a development build of the base with spares (the sources
of commit 888ea8f, and the last step of commit 2639b3d). Four attempts
were needed; the figures of the last one are below, and run release-4
repeats it from a clean clone.

First patch: matched inner nets
-------------------------------

The first derivation compared the changed netlist with the base by random
simulation (4,096 patterns) and bounded the patch at any net of the base
whose signature matched. Of the twelve sum bits that the RTL keeps
(``u_qp.scaled_top``), the layout's repairs had rebuilt seven, so the patch
started from inner nets of the adder instead. The router applied it
cleanly and the self-check found no difference, but the sign-off
equivalence check did::

  FAIL  equiv        5 of 6 items passed, 278 s
        fail registers: 5 of 13881 registers' next states differ from the
        synthesised netlist: u_qp.s6_offset[0], u_qp.s6_offset[1], ...
  FAIL  rtl          4 of 6 items passed, 489 s

Random signatures can pair two nets that differ only in a rare case, such
as the carry of many bits at once, which the rounding increment depends
on. Two fixes followed. The kept nets are held dont_touch in every layout
stage (``spare_keep_nets``), so all twelve reach the routed database, and
a patch may start only at kept nets of the same name, register outputs and
ports, whose signatures are free variables. With both, the sign-off
checks ``structure``, ``crossings``, ``frozen``, ``equiv`` and ``rtl``
passed on the patched database, and the project's own proof
(``make metal-equivalence``) gave EQUIVALENT in 27 s.

Second patch: mapped for area
-----------------------------

Bounded at the kept nets, the patch is 18 gates of the changed netlist,
mapped onto spare masters alone. Mapped for area, it needed 12 NAND2 near
the QP registers, where the four clusters within 30 um hold eight, and
the derivation stopped::

  no free spare of kind nand2 (NAND2x1_ASAP7_75t_L) within 30.0 um of (39.3, 15.3) for patch gate _45_

The derivation now lets a spare of another kind take a gate where it gives
the same function with inputs tied low or joined (an OAI21 with A2 low is
a NAND2, an AOI21 with A1 and A2 joined a NOR2), at a cost of 3 um in the
choice. The 29 gates then fitted, but as a ripple of 13 gates from
``u_qp.scaled_top[1]``, whose driver (the SN output of an FAx1) took 8.4 fF
of new wire and 319 ps::

  8.4  255.6  318.7  848.2 v _089689_/SN (FAx1_ASAP7_75t_R)
  5.9  131.5  101.6  949.7 ^ spare_15_nand2_0/Y (NAND2x1_ASAP7_75t_L)
  ...
  3.3   64.4   52.7 1630.3 v spare_10_aoi21_1/Y (AOI21x1_ASAP7_75t_L)
                     -216.2   slack (VIOLATED)

Third patch: mapped for delay
-----------------------------

The kept bits arrive about 600 ps after the clock edge at SS and the
offset register needs its data by about 1,400 ps, so ``metal/patch.sdc``
gives the mapped logic 220 ps (a build for speed was estimated at 200).
The patch came out as 26 gates (3 AOI21, 3 INV, 7 NAND2, 7 NOR2, 3 OAI21,
2 XNOR2 and bit 6 tied low) on 25 spares of clusters 10, 11 and 15, with
setup at SS met by +101.5 ps on the changed paths. Run signoff-11 then
failed it on slew at SS in both modes::

  fail slew/func/SS: 6 pins over; worst spare_10_nor2_1/B 0.3523 ns (at most 0.32), _089708_/B 0.3523 ns (at most 0.32)

``u_qp.scaled_top[1]`` is driven by the SN output of an FAx1 and took two
patch gates, one of them 26 um away in cluster 10; another kept net
reached 324 ps.

Fourth patch: buffered frontier
-------------------------------

Each kept net that the patch reads now goes through a spare buffer of its
own, placed nearest the net's driver, so the base's driver sees one short
load. The patch is 38 gates: 12 buffers, 3 AOI21, 3 INV, 7 NAND2, 7 NOR2,
3 OAI21, 2 XNOR2 and bit 6 tied low, on 37 spares of clusters 5, 10, 11,
15 and 20. Five gates took a spare of another kind (two AO22 and two XOR2
as buffers, one AOI21 as a NOR2), and the farthest spare lies 28.8 um from
its target. Bit 6 of the offset register takes the tie net of cluster 11.
The sign-off checks ``electrical``, ``slack`` and ``frozen`` passed on it
in the development build, and ``make metal-equivalence`` gave EQUIVALENT.

==========================================  ================
Figure                                      metal-1
==========================================  ================
spares used                                 37 (BUF 8, AO22 2, XOR2 2,
                                            AOI21 4, INV 3, NAND2 7,
                                            NOR2 6, OAI21 3, XNOR2 2)
tie nets used                               1
pins connected, disconnected                116, 79
nets added, routed again                    37, 62
wire added                                  767.9 um
layers changed                              M1 to M4, V1 to V3
cells added, removed, moved, resized        0
router and antenna violations               0, 0
changed paths, setup SS / TT / FF func      +122.0 / +475.6 / +666.6 ps
changed paths, hold SS / TT / FF func       +172.9 / +118.5 / +84.1 ps
changed paths, setup SS / TT / FF shift     +8,872.0 / +9,225.6 / +9,416.6 ps
changed paths, hold SS / TT / FF shift      +172.9 / +118.5 / +84.1 ps
stages (synthesis to path reports)          2.3 minutes, the routing 28 s
==========================================  ================

The new nets are routed on M2 to M4 alone, so M5 to M9 and V4 to V8 are
untouched, which the sign-off frozen check confirms for lae-metal. M1
changes only where the new vias land on the spares' pins; M2 to M4 and V1
to V3 carry the new wires. A respin of this change needs those seven
masks. The router rerouted the 61 nets whose pins changed and one more
(62), and no cell moved.

Not done: the spare flops were not needed, so moving logic across the
pipeline registers was not tried. The random self-check of the derivation
is no proof; the equivalence checks are.
