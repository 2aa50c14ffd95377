Run estimate-1: the estimate pass at every engine count
=======================================================

The parameter run at N = 24 took 85.03 cycles a block at a read latency of
10 and 92.36 at 200 against ``T`` = 80 (run fetch-1, commit 701dc32). A
trace of the run was taken at N = 24 and latency 1 with a wrapper outside
the repository that watched, for each block, why ``lae_sad`` did not start
it. The SAD array never waited on its own schedule (prediction, intra,
record): every lost cycle was a wait for ``fill_blocks``, and there for the
surround of every second block::

  T 4693 start blk 15 gap 91 waits prep 0 fill 11 out 0
  T 4712 pair_load pair 10 by 0 need 15 free 15
  T 4945 cur_first_pop wpair 10
  T 5028 cur_last_pop wpair 10
  T 5033 cfill 21
  T 5035 start blk 19 gap 91 waits prep 0 fill 11 out 0

A pair's six slots were released by ``free_blocks`` at the end of the
refinement's window reads, ``T + 28`` cycles into a block, although the SAD
array reads the current memory only up to front count 50. Its reads then
queued behind a window group's 64 beats, which leave the two read data slots
only while the refinement leaves the window memory free. The pair arrived
321 cycles after its release, against 292 available.

Attempts, each on the 6x2 and 24x2 parameter case of the time (cycles a
block at N = 24, latency 1 and 200):

===============================================  ==========  ==========
Change                                           latency 1   latency 200
===============================================  ==========  ==========
none (RTL of release 1.0)                        85.03       92.36
surround reads first                             80.31       84.28
surround slots released after their last read    80.31       82.97
both                                             80.28       80.47
both, window first when 2 blocks earlier         82.36       86.53
both, window first when 4 blocks earlier         not run     81.47
===============================================  ==========  ==========

Both changes went in (commit 9569075). What the 6x2 and 24x2 case still
showed at N = 20 (96.92) and 24 (80.47) came from row start-up, which the
plan leaves out of ``block_cycles``: from N = 20 on a 24-block row starts in
507 cycles at latency 200 and a 6-block row in 441, because a short row's
start reaches fewer window groups. At N = 15 the same case read 126.58,
below ``T``. The parameter case now uses rows of 8 and 40 blocks, as the
workload run does, whose start-ups are equal (commit 2c1fa32); the former
case is kept as ``make bench-param-narrow``. A fresh review of the changed
plan (R21 to R27 in the design review) found the case and the
specification's text, and asked for the assertions ``current_slot_read``
and ``block_counts_ordered``. ``current_slot_read`` fired on a copy of the
fetch unit that assumed seven slots.

Results at latency 200 (``make bench-param-all``, ``bench-param-narrow``,
``bench-param-latency``), every run against the model:

==========  =====  ===============  ===============  ===================
N           ``T``  8x2 and 40x2     former RTL       6x2 and 24x2
==========  =====  ===============  ===============  ===================
15          128    128.00           128.00           126.58
16          120    120.00           120.00           118.58
17          112    112.00           112.00           110.72
18          104    104.00           104.00           105.22
20          96     96.00            98.19 (fails)    96.92 (fails)
24          80     80.00            91.22 (fails)    80.47 (fails)
==========  =====  ===============  ===============  ===================

At N = 24 the run gives 80.12 at latency 10 (a 40-block row waits 8 cycles
longer at its start than an 8-block row, cause not traced), 79.64 with the
latency drawn from 10 to 200, and 89.59 at 250, where 128 bursts no longer
cover the rate. With ID 0 slow (300 to 500 cycles, latency 10 to 200, 25%
stalls, reordered responses) it gives 135.34 against 134.30 on the former
RTL, and with ID 1 slow 116.69 against 138.19; all results equal the
model's.

The workload run at N = 15 (``make bench``, all twelve runs pass):

==================================  ======  =======  =========  =======
Figure                              L = 10  L = 200  L 10-200   L = 250
==================================  ======  =======  =========  =======
``block_cycles``                    128.00  128.00   128.19     128.00
``row_startup_cycles``              152.0   342.0    342.2      392.0
``propagate_cycles_per_block``      1.70    1.71     1.70       1.76
``qp_cycles_per_block``             1.50    1.50     1.44       1.71
``estimate_fixed_cycles``           241     316      279        366
``reads_outstanding_max``           128     128      128        128
``frame_load_pct``                  97.04   97.64    97.75      97.94
==================================  ======  =======  =========  =======

The fixed cycles of an estimate pass fell from 365 to 316 at latency 200,
and up to 128 reads are now in flight even at latency 10. Not run: a core
reset while ``read_blocks`` is ahead of ``free_blocks`` (the locked
testbench resets earlier), and a window fetch that writes group -3 from the
beats of the pair -2 and -1, which would shorten every row start from
N = 20 on.
