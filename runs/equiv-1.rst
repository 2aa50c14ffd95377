Run equiv-1: compare points of the rtl check
============================================

The rtl check of run signoff-5 left 1,148 of 43,148 compare points to its
64 random runs of 20,000 cycles. It was run again alone, with
``signoff run --only rtl -j 4`` on the placed layout of the signed-off RTL
(a scratch configuration under build/), which left 1,147 in 418 s.

Synthesis keeps every register under its source name and polarity (13,894
flops), so pairing leaves nothing open. The 460 bits of eight registers of
``u_sad.u_intra`` that the RTL copies as whole arrays are named by element
in the netlist and by flat index in the check's reader, and the check pairs
them by behaviour; 26 of the undecided points were among them.

The check's solver makes a second pass with 3,000 conflicts a node and a
two-minute time-out, and keeps none of that pass's answers when it times
out. Its saved input, run alone, needed 6 min 53 s: 5 min 22 s for 520
points of products and eight-input sums (436 still open) and 3.3 s for the
other 628 (none open). So 709 points were open only because the pass was
stopped.

==========================================  ==========  ==========
Setting                                     Undecided   Time
==========================================  ==========  ==========
unchanged                                   1,147       418 s
``patience = 5``                            438         719 s
synthesis reading arrays bit by bit         fails (a)   316 s
synthesis in its provable mode              1,142       430 s
==========================================  ==========  ==========

(a) the check failed on 150 false differences and 39 unpaired registers.

The bit-by-bit reading renamed other registers wrongly and cost 57 ps of
placed slack, and the provable mode cost 90 ps and closed five points, so
neither was taken. The sign-off configuration now has ``patience = 8``
(commit e32e07b), because the pass ran 1.9 times slower beside the other
checks. What stays open is products and wide sums, built from radix-4
digits or carry-save trees by synthesis and as arrays and adder chains by
the check's reader:

==============================================  ======  ==========================================
Registers                                       Points  Logic
==============================================  ======  ==========================================
``u_prop`` bank ``g_queue.entry``, ``current``  281     16 x 7 product of the amount and a weight
``u_prop.u_amount`` ``s4_*``, ``s7_*``          62      8 x 8, 8 x 7, 9 x 8 and 9 x 7 products
``u_sad.u_intra.predict_q``                     59      planar prediction: two products in a sum
``u_sad.u_intra.top_sum``, ``left_sum``         18      sums of eight pixels
``u_sad.u_rate.product_q``                      16      8 x 8 product of lambda and a distance
``u_sad`` engine ``cost``                       2       sum of two half sums, rate and cost
==============================================  ======  ==========================================

The project's equivalence proof (``make equivalence``) proves the placed
netlist equal to the RTL at its outputs and memory inputs from reset, and
the sign-off equiv check proves the final netlist equal to the synthesized
one. Neither compares the RTL with the final netlist in one proof, so
these points rest on the random runs and on those two proofs of the steps.
