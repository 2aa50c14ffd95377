Run order-2: read data that waits behind beats the block cannot take
====================================================================

The question: can read data of one ID be kept from ever waiting behind
beats of another ID that the block cannot take, whatever the order between
IDs and the read latencies, while every block inside a row at N = 24 keeps
``T`` = 80 cycles? The RTL is release 1.8's (commit 9e882a6, unchanged at
the commit of this record).

Case and test
-------------

``make bench-read-order-drawn`` (tests/read_order) now runs estimate passes
of 16 x 2, 48 x 2, 8 x 2, 40 x 2 and 16 x 6 blocks of the panning pair, each
alone, twice over (two sets a run). Every read burst's latency is drawn from
10 to 200 cycles after its address handshake, a burst of one ID is sent only
after the earlier bursts of that ID, one beat a cycle, and write responses
come 10 cycles after a burst's last beat. When beats of both IDs are due,
the memory model gives ID 0's first, ID 1's first or the youngest due beat
first; seeds 1 to 8 give 16 sets an order. A block of a row from block 2
on that starts more than ``T`` cycles after the one before it waits (blocks
0 and 1 are the row start-up, which rows of 8 and 40 blocks lengthen from
N = 20 on). The testbench also counts the cycles in which the port presents
a beat that the block does not take (``m_axi_rvalid`` high,
``m_axi_rready`` low), by the beat's ID.

Release 1.8 RTL
---------------

===================  ======================  ===================  ===========================
Order                Runs with a wait        Waits in all         Beats refused a run
                     (of 8, two sets each)   (largest in a run)   (ID 0 / ID 1 cycles)
===================  ======================  ===================  ===========================
ID 0 first           8                       54 (11)              2,224-2,539 / 12,249-12,612
ID 1 first           3                       80 (40)              1,125-1,468 / 14,725-15,426
youngest first       5                       35 (13)              2,484-2,806 / 12,206-12,621
===================  ======================  ===================  ===========================

The base and the speed grade (N = 15) pass all 24 runs with no wait, but
their ports refuse beats as well: ID 0 665-1,783 cycles, ID 1
11,430-13,830 a run. ``make bench-read-order`` (16 x 2 and 48 x 2 blocks)
keeps 80.00 and no wait at ``L`` = 200 with ID 0 first, ID 1 first and the
oldest first, and its port refuses ID 0 beats 182-347 cycles and ID 1 beats
2,640-3,424.

Cause
-----

Two causes, both of one kind: a unit that issues reads without room for
their beats.

* The current unit takes a beat only while its waiting-row register is free,
  which it is again only once the row ahead has written its last word into
  the current memory, and the SAD array reads that memory for 27 cycles of
  every block. A pair's 24 beats can arrive at one a cycle, since beats of
  one ID come in order and a long latency early in the pair holds the rest
  back. A current beat then stays in a read data slot; the port's ready is
  computed a cycle ahead for the worst case, so with one slot held it takes
  a beat only every other cycle, and with both held it takes none, and
  window beats wait behind the current beats. This is most of the refused
  cycles above.
* The window beat buffer (22 beats) empties only in the 56 cycles of a block
  that the refinement leaves the window memory free, so while window beats
  keep arriving it fills, both slots hold window beats and the pair's beats
  wait behind them.

Trials
------

Each trial changed the RTL of a scratch clone of this commit (not
committed) and ran the same 48 runs; "fixed" is ``L`` = 200 with the
oldest due beat first on the same case.

==========================================  ===============================================
Trial                                       Result
==========================================  ===============================================
window buffer of 96 beats, no other change  waits in 4 / 2 / 4 runs (ID 0 / ID 1 /
                                            youngest), largest 12 / 38 / 4; ID 1 beats
                                            still refused 12,025-15,544 cycles a run
a buffer of ID 1 beats ahead of the         1 beat: waits in every run, up to 69 cycles;
current unit, filled whenever it has room   2: up to 42; 4: up to 5; 8 to 48: no wait in
(window buffer 22)                          any run. With 8 beats the port still refuses
                                            ID 0 beats 861-1,214 and ID 1 beats
                                            2,745-4,227 cycles a run; with 48, ID 0
                                            257-413
the port not ready while the refinement     waits up to 603 cycles in a run
reads the window memory, 8-beat ID 1
buffer
current reads granted only while the ID 1   16 beats: waits of up to 19,864 cycles a run;
buffer has room for their beats, counting   24: up to 3,695; 32: up to 48; 48: none.
beats in flight (window buffer 22)          ID 0 beats still refused 233-425 cycles
the same for window reads against the       window 64 beats: ``block_cycles`` 105.28 to
window buffer, and for current reads        108.11 fixed; 96: waits of 104 cycles fixed
against a 48-beat ID 1 buffer               (blocks 3 and 5 of rows of 8 and 40 blocks)
                                            and up to 72 drawn; 128: no wait in any run,
                                            80.00 fixed, no beat ever refused
==========================================  ===============================================

Result
------

Only the last trial meets the rule: every read is issued with room reserved
for all of its beats, so the port takes every beat the cycle it comes and no
order or latency can make one ID wait behind another. The room it needs is
the read rate times the time a beat holds its place, from the grant through
the latency to the write into a memory: window beats 0.4 a cycle at N = 24
(32 a block) over ``L + 3`` = 203 cycles and the cycles they wait for the
window memory, with the row start's two pairs and groups issued at once on
top, and ID 1 beats 0.15 a cycle over the same latency and the current
memory's writes. The trial needed 128 window beats and 48 ID 1 beats, 176
in all, against 22 now: 39,424 more register bits. The 5,632 bits of the
present buffer added 2,058.6 um2 at N = 24 (run order-1), so 176 beats would
add about 14,400 um2 to the derivative, whose cells (11,696 um2, run
signoff-17) and memories (7,745 um2) already fill 58.7% of its fixed outline
of 33,102 um2: the total would exceed the outline. A smaller room
throttles the reads at ``L`` = 200 (the 64- and 96-beat trials), and an
unreserved buffer of any size only moves the point at which a beat finds no
room.

So the rule cannot be met by buffering in the block's outline. It needs one
of: a larger outline and the 176 beats of reserved room; a memory for the
room (the architecture fixes ten); or a window memory that takes writes
while the refinement reads it, with reserved room for the current unit
alone. None of these was made, and release 1.8's RTL stands. At N = 24 the
figure "no block inside a row waits" holds at the design latency under each
order (``make bench-read-order``) and fails with drawn latencies under ID 0
first, ID 1 first and the youngest first (``make bench-read-order-drawn``,
outside CI and sign-off).
