Run clock-1: where the clock tree's power goes in release 1.6
===============================================================

Before any change for release 1.7, the databases of release 1.6 (run
release-7, commit 4adff23; the base's layouts byte-equal to release 1.5's)
were measured: the register clock gates against the loads that they enable
on the workload, the registers behind no gate, and the tree by level and by
side of the gates. Commands, on a build folder holding release-7's
databases, views and sign-off outputs::

  make gate-use
  make PRODUCT=lae24 gate-use
  make PRODUCT=lae1g gate-use
  make gate-use-fault
  make report-clock-tree eco-report-clock-tree
  make PRODUCT=lae24 report-clock-tree
  make PRODUCT=lae1g report-clock-tree
  make report-clock-tree-fault

The gate-use record elaborates the RTL, lists the register bits behind
every register clock gate and those clocked straight from ``clk``, and
counts on the workload run of the memory-use record (55,756 ``clk`` cycles
in the base, 46,292 in ``lae24``, 57,980 in ``lae1g`` at a read latency of
250) each gate's enabled cycles against the cycles in which any register
behind it takes a new value. It fails on a load behind a closed gate; the
fault run counts one such load on ``u_fetch.u_port.u_aw_port_gate`` and
fails on that gate alone (``FAIL gate u_fetch.u_port.u_aw_port_gate
enabled 214 loads 169 closed_loads 1``). The clock-tree report walks the
routed netlist from ``clk`` and ``pclk`` through buffers and gates at TT
(with sign-off's workload activity), SS and FF, each corner in a timer run
of its own; its fault run leaves out the ``pclk`` root and fails on the
120 registers that the walk then misses.

Power of the tree's groups
--------------------------

The own power report at TT on each product's workload (release-7):

=======================  =========  =========  =========  =========
mW                       frozen     ECO        lae24      lae1g
=======================  =========  =========  =========  =========
register clock pins      3.2704     3.2724     3.5273     4.0552
clock buffers            1.9039     1.9375     2.1385     2.7883
clock gates              0.3524     0.3568     0.4299     0.3739
memory gates, buffers    0.0299     0.0301     0.0381     0.0335
clock groups             5.5566     5.5968     6.1338     7.2509
=======================  =========  =========  =========  =========

The registers' own data power is 0.97 mW in the base. The tree's buffers
split by side of the register gates (clock-tree report at TT; its ungated
buffers include the ten buffers at the memories' clock pins):

=======================  ===============  ===============  ===============  ===============
                         frozen           ECO              lae24            lae1g
=======================  ===============  ===============  ===============  ===============
ungated buffers          224, 1.709 mW    224, 1.738 mW    196, 1.890 mW    340, 2.485 mW
gated buffers            333, 0.216 mW    333, 0.220 mW    378, 0.277 mW    354, 0.328 mW
register gates           254, 0.352 mW    254, 0.357 mW    280, 0.430 mW    254, 0.374 mW
=======================  ===============  ===============  ===============  ===============

So the buffers ahead of the gates, which toggle in every cycle, take 90% of
the buffers' power: their switching power (1.190 mW in the base) is the
charge of 917 fF of wire and 2,415 fF of pins at the full clock rate. Behind
the gates the tree has 3,204 fF of wire and 5,965 fF of pins, but toggles
only in enabled cycles.

Registers and gates
-------------------

====================================  =============  =============  =============
                                      base           lae24          lae1g
====================================  =============  =============  =============
register clock gates                  254            280            254
register bits (RTL)                   14,032         15,196         14,033
bits behind a gate                    11,688         12,852         11,688
bits clocked straight from clk        2,344          2,344          2,345
clocked flop-cycles                   186.64 M       167.64 M       191.76 M
share of those on ungated bits        67.9%          62.7%          68.6%
with every bit clocked only on loads  32.3%          36.8%          31.4%
====================================  =============  =============  =============

The RTL's bit counts exceed synthesis's flops (13,881, 15,035, 13,882) by
about 1%, registers that synthesis merges or finds constant. In the base
the gated bits take 59.99 M flop-cycles for 56.18 M load cycles: the gates
are 94% efficient as a whole. The ungated bits take 126.64 M flop-cycles
and take a new value in 4.11 M: a sixth of the bits costs two thirds of the
register clock-pin power. They sit in 413 groups; by unit, the fetch window
(542 bits with its order tracking), the fetch walk of the current block
(328), the sequencer (208), the SAD unit's block counters (212), the
record writer (122), the drain reader (113) and the stream readers (276)
hold 86% of the ungated flop-cycles. Most are addresses, pages, row bases
and counters that change a few times a row or a pass (for example
``u_fetch.u_window.slot_release``, 128 bits, new in 0.36% of cycles;
``top_addr`` and ``middle_addr``, 40 bits, in 0.02%).

The least efficient gates are gates that reload the same value: the AXI
read slots (``u_r_slot0_gate``, 259 flops, 62.7%), the even sums of the
window (51.9%) and the read address entries (58 to 60%), where each enable
is a real transfer that happens to carry an equal word; and gates whose
enable is wider than their loads: the band slot gates (30 flops, 7 to 10%,
enabled 0.4 to 0.5% of cycles) and ``u_w_tail_gate`` (33 flops, 0.9%,
enabled 0.38%). By the payback rule of the specification (section Clock
power recovery) none of these pays for a narrower enable: the band slots'
wasted flop-cycles come to about 0.12 fJ a cycle each, under an enable
flop's 0.84 fJ.

Slew, insertion delay and memory leads
--------------------------------------

Clock-pin slew of the registers, maximum (mean), ps:

======  =============  =============  =============  =============
corner  frozen         ECO            lae24          lae1g
======  =============  =============  =============  =============
TT      41.1 (30.4)    41.9 (31.0)    41.8 (28.6)    43.2 (28.2)
SS      57.5 (42.8)    58.5 (43.7)    57.4 (40.1)    57.2 (39.4)
FF      34.4 (24.3)    35.2 (24.8)    34.3 (23.0)    37.1 (22.6)
======  =============  =============  =============  =============

The ECO's locked tree reads 1.9% more slew than the frozen one at TT (R51).
The tree builder's 60 ps target binds at SS, where every product's maximum
lies at 57 to 58.5 ps; at TT the same tree stands at 41 to 43 ps against
sign-off's 60 ps. Insertion delay at TT, mean (range over the registers):
frozen 174.3 ps (44.1 to 206.7), ECO 178.3 (44.5 to 211.6), ``lae24`` 180.5
(50.0 to 204.2), ``lae1g`` 170.4 (49.5 to 187.4); the early end is the port
registers, hung near the root for the port window.

Each memory's clock lead on the register mean at FF, routed parasitics
(negative is ahead), with the memory-input hold cells of the hold report:

====================  ==============  ==============  ==============
memory                frozen          lae24           lae1g
====================  ==============  ==============  ==============
u_fetch.u_stage_mem0  -17.6, 0        -25.0, 0        +1.1, 8
u_fetch.u_stage_mem1  -18.5, 0        -2.3, 1         +18.2, 71
u_prop.u_band_mem0    -6.9, 13        -10.7, 1        -29.3, 0
u_prop.u_band_mem1    -6.6, 12        -10.2, 5        -1.6, 84
u_prop.u_band_mem2    -1.2, 9         -3.8, 1         +2.1, 124
u_prop.u_band_mem3    -0.7, 14        -5.1, 1         +4.4, 84
u_sad.u_coarse_mem    -31.6, 0        -21.6, 0        -23.0, 0
u_sad.u_cur_mem       -18.1, 35       -17.0, 14       -18.7, 4
u_sad.u_win_mem0      -19.2, 40       -24.7, 14       -26.5, 0
u_sad.u_win_mem1      -23.5, 27       -28.3, 0        -22.7, 1
all hold cells        150             37              376
====================  ==============  ==============  ==============

The tree stage chose these leads on the placement estimate. The speed
grade's staging memories and band memories 1 to 3 came after the mean on
the routes and carry 363 of its 376 memory-input hold cells.

What follows
------------

- Registers: the ungated groups that hold their value in most cycles go
  behind gates, grouped by their load conditions so that each gate covers
  many flops; the inefficient gates above stay, since a narrower enable
  would not pay.
- Tree: the buffers ahead of the gates are the tree's cost, and they carry
  the ungated registers' leaves (2,243 registers on 136 leaf nets in the
  base); gating those registers moves their leaves behind gates. The slew
  target of the tree builder already binds at SS (57 to 58.5 ps) and leaves
  TT at 41 to 43 ps.
- Memory leads: chosen again on the routes in the global route stage.
