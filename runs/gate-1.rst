Run gate-1: register gates for the registers behind no gate, and the re-closure
==================================================================================

Run clock-1 found that in the base a sixth of the register bits, clocked
straight from ``clk``, took 68% of the clocked flop-cycles. This run puts
the ones that hold their value in most cycles behind new gates, proves the
result equal to release 1.6's RTL, enters each change in the area ledger,
and takes the three products through the flow on their fixed outlines.

Gates
-----

Each gate's enable is the load condition of its registers or covers it,
from registered state. Enabled share and saving are from ``make gate-use``
on the base's workload; the predicted saving is flops x (1 - enabled share)
x 0.84 fJ - 1.55 fJ a cycle (specification, Clock power recovery). 38 gates
cover 1,514 bits:

=================================================  =====  =========  ==========
gate                                               flops  enabled %  fJ a cycle
=================================================  =====  =========  ==========
u_fetch.u_window.u_release_gate                    129    0.46       106.3
u_fetch.u_window.u_row_addr_gate                   120    0.87       98.4
u_fetch.u_current.u_pair_gate                      99     5.57       77.0
u_fetch.u_window.u_job_gate                        104    22.80      65.9
u_fetch.u_current.u_top_gate                       80     0.48       65.3
u_sad.u_count_gate                                 74     1.83       59.5
u_fetch.u_drain.u_gate_take                        63     0.26       51.2
u_fetch.u_record.u_beat_gate                       52     0.25       42.0
u_fetch.u_drain.u_gate_page                        40     0.11       32.0
u_fetch.u_window.u_order_*.u_order_gate (4)        40     0.46       31.9 each
u_prop.u_drain.u_gate_read                         40     1.82       31.4
u_fetch.u_stream.u_feed_gate                       40     6.05       30.0
u_sad.u_block_gate                                 36     0.68       28.5
u_fetch.u_current.u_next_gate                      34     1.11       26.7
u_fetch.u_stream.u_written_gate                    34     7.33       24.9
u_fetch.u_current.u_write_gate                     31     6.99       22.7
u_fetch.u_record.u_page_gate                       28     0.11       21.9
u_fetch.u_stream.u_*_reader.u_grant_gate (3)       28     0.11-0.41  21.9 each
u_fetch.u_stream.u_*_reader.u_page_gate (3)        28     0.11-0.12  21.9 each
u_fetch.u_record.u_fill_gate                       23     0.68       17.6
u_fetch.u_window.u_queue_gate                      22     2.98       16.4
u_fetch.u_current.u_fill_gate                      17     0.43       12.7
u_seq.u_gate_status                                17     0.02       12.7
u_prop.u_gate_in                                   17     2.56       12.4
u_qp.u_gate_in                                     17     3.15       12.3
u_prop.u_drain.u_gate_beat                         16     0.25       11.9
u_seq.u_gate_count                                 16     0.11       11.9
u_fetch.u_fill_blocks_gate                         16     0.43       11.8
u_prop.u_gate_final                                8      0.12       5.2
u_fetch.u_writes_out_gate                          7      0.68       4.3
u_sad.u_window_row_gate                            6      14.35      2.8
=================================================  =====  =========  ==========

Predicted in all: 1,174.7 fJ a cycle in the base, 1,158.5 in ``lae24`` and
1,176.2 in ``lae1g``. Clocked flop-cycles on the workload (``make
gate-use``), release 1.6 against this RTL:

=======  ==============  ==============  =========
product  release 1.6     gated           change
=======  ==============  ==============  =========
base     186,636,649     104,751,787     -43.9%
lae24    167,644,810     100,557,692     -40.0%
lae1g    191,764,875     106,513,436     -44.5%
=======  ==============  ==============  =========

The ungated bits fell from 2,344 to 830 (273 groups). Every gate of the
three products shows its loads within its enabled cycles and no load
behind a closed gate.

Left out, with the reason:

- Gates tried and taken out because the proof from any shared state fails
  on them: the fetch window's prefetched job values (81 bits), its write and
  read job parameters (16 and 10 bits), the fetch walk's prefetched values
  (58 bits) and the sequencer's block-area registers (40 bits). Each loads
  in every cycle from registers that have stopped moving two cycles after
  their own load, so the gated form equals the released one only in states
  reachable from reset, which the proof does not assume
  (``make gate-proof`` named exactly those registers). About 160 fJ a cycle
  of predicted saving stays with them.
- ``u_seq.res_data_q`` (64 bits): its load condition holds in 99.99% of
  cycles; ``u_seq.desc_data_q`` (48 bits) loads from the port in every
  cycle.
- Small groups that change in most cycles or would need an enable flop
  (the window's ``fill``, about 11 fJ a cycle after the flop's cost).
- The gates of run clock-1 whose registers reload an equal value (the AXI
  read slots, the read address entries, the window's even sums) or whose
  enable is wider by a few cycles (the band slot gates, ``u_w_tail_gate``):
  a narrower enable would not pay.

Proof and tests
---------------

``make gate-proof`` (and ``PRODUCT=lae24``, ``PRODUCT=lae1g``): the RTL
against release 1.6's, every register paired by name, each gate read as the
enable of its flops, ``scan_en`` and ``test_mode`` at 0::

  lae: PROVED equal, 13968 register bits paired and proven, clock gates read as enables: 254 released, 292 gated; unmatched registers: none in the released form, none in the gated form (17.1 s)
  lae1g: PROVED equal, 13969 register bits paired and proven, clock gates read as enables: 254 released, 292 gated; ... (16.8 s)
  lae24: PROVED equal, 15129 register bits paired and proven, clock gates read as enables: 280 released, 318 gated; ... (17.9 s)

``make gate-proof-fault`` narrows ``u_fetch.u_port.u_ar_entry1_gate`` so
that it stays closed on a push in a cycle that also takes an entry; the
proof fails on ``u_fetch.u_port.ar_entry1`` (47 bits) alone. The bench
passes its 12 runs in each product (``make bench``, ``make PRODUCT=lae24
bench``, ``make PRODUCT=lae1g bench``); the speed grade's RTL forms proof
and its mutant proof pass with their failure cases (the record writer's
forms proof now runs with the clock gate models, since the module has
gates). Coverage and mutants run in the sign-off.

Area ledger
-----------

A gate adds one ``ICGx1`` (0.262 um2 in synthesis); a register bit whose
hold path the gate takes over loses its hold mux (about 0.131 um2). A
register whose gate is wider than its own load condition keeps its ``if``
and its mux. Entered per change, then measured by synthesis:

===========================================  =====  ========  ===========
change                                       gates  mux bits  um2, each
                                                              product
===========================================  =====  ========  ===========
fetch window and its order tracking          8      65        -6.4
record writer, drain and stream readers,     18     130       -12.3
propagation drain and input, QP input
sequencer counters, SAD block counters       5      66        -7.3
fetch walk, fill and write counts            7      19        -0.7
all, entered                                 38     280       -26.7
===========================================  =====  ========  ===========

Measured by synthesis, standard-cell area and starting utilization on the
fixed outline (window 52% plus or minus 0.5 points):

=======  =======================  =======================  ==========
product  release 1.6              gated RTL                change
=======  =======================  =======================  ==========
base     8,563.2 um2, 52.034%     8,538.4 um2, 51.955%     -24.8 um2
lae24    9,469.7 um2, 52.003%     9,484.2 um2, 52.047%     +14.6 um2
lae1g    8,777.9 um2, 52.313%     8,719.3 um2, 52.128%     -58.6 um2
=======  =======================  =======================  ==========

Every product stays inside its window (base -24.8 of -166 um2, derivative
+14.6 of +166, speed grade -58.6 of -257), so every change goes into every
product and no define is needed. The derivative's synthesis came out
14.6 um2 larger against the -26.7 um2 entered; the difference was not
traced.

Layout trials
-------------

The three products were taken through the flow on their fixed outlines
with the gated RTL (``make final eco views``, ``make PRODUCT=lae24 final
views``, ``make PRODUCT=lae1g final views``), and the workload's power run
of the sign-off (``signoff run ... --only power``) with ``make
report-power`` gave the first figures of the clock groups at TT: base
(frozen) 3.830 mW against 5.557 in release 1.6, speed grade 4.969 against
7.251.

Memory leads on the routes (R38). The global route stage was given a
second choice of each memory's lead on the routes (``flow/macro_clock.tcl``
and ``flow/route_global.tcl``). Three forms were tried:

- Before any repair, with the routing stage's 60 ps margin: in the speed
  grade staging memory 0 read -71.5 to -217.3 ps of input setup on its four
  levels before the setup repair, and no band memory kept 80 ps on any
  level, so the choice fell to the lowest level (the band memories 14 to
  37 ps after the mean).
- After the setup repair and before the hold repair, up to three levels,
  margin 60 ps (speed grade 25 ps): base hold cells 1,986 with 97 on memory
  inputs (150 in release 1.6); derivative 2,792, over its goal of 2,400,
  with the register spread at FF at 50.5 ps (34.8 in release 1.6) and its
  own port-register gap at 33.8 ps at SS, over the 30 ps window; speed
  grade 2,284, over its goal of 2,184.
- The same, up to two levels: derivative 2,361 hold cells, 530 of them on
  memory inputs, register spread at FF 38.8 ps.

A memory gate hung on a net above its leaf after the tree is built loads
that net, and the registers below it move later: in the derivative the
propagation banks' gates came +28 ps from the register mean at FF against
+21 in release 1.6. The choice on the routes stays in the flow behind
``macro_route_leads``, off in every product, and the tree stage's choice on
the placement estimate stands: base 1,911 hold cells (124 on memory
inputs), derivative 2,242 (469), speed grade 2,054 (574), each within its
goal.

Slew target (R51). With the tree builder's target raised from 60 to 75 ps
(it binds at SS) on the base, with the routed lead choice then on: 471
clock buffers against 551, clock groups 3.805 against 3.830 mW (-0.024),
clock-pin slew at TT 52.3 against 42.8 ps, register spread at TT 49.1
against 33.2 ps and 2,495 hold cells, over the goal of 2,184. The buffers
saved are a sixth of a percent of the tree's power and the skew costs
more than the goal allows, so the target stays at 60 ps at SS, which gives
about 42 ps at TT on the frozen tree; the buffer list and clustering stay
as they are for the same reason.

The memory-input hold cells rose in the derivative (37 to 469, on the band
memories) and the speed grade (376 to 574) with the gated RTL, with the
memories' leads at the tree stage as close to the register mean as in
release 1.6 (band memories -4 to -9 ps on the estimate); the cause was not
traced further.
