Run fetch-1: reads in flight at a DRAM latency
==============================================

The signed-off RTL (commit 4b8c898) capped the fetch unit at 16 read
bursts. The workload run, with every read answered after ``L`` cycles
(``+latency=L``), showed what that cap does once the memory is DRAM across
the NoC::

  run: test workload, ... latency 200:200 ...
  FIGURE block_cycles 509.94
  FIGURE row_startup_cycles 1819.8
  FIGURE propagate_cycles_per_block 2.01

Sixteen bursts over 203 cycles carry 0.079 bursts a cycle, against the
0.32 that a block of 128 cycles needs (40.5 bursts a block at 240 blocks a
row). The fetch unit keeps no state for each read: each requester's write
side follows its own requests in order, and the responses of one ID return
in order. So the cap became 128 bursts in one 8-bit counter (commit
701dc32), with assertions that the read and write counts never go below
zero and the write count never wraps, each seen to fire on a broken copy.
The staging rings of the propagate and QP inputs were split 40/12/12
beats, each with its own position, because 32/16/16 let the QP pass fall
to 2.24 cycles a block on 20-block rows at ``L`` = 200. Synthesis went from
55,572 cells (8,551.8 um2) to 55,573 (8,557.2 um2).

The bench's AXI checker held reads to 16, so the changed RTL failed nine of
twelve runs on "17 read bursts outstanding" until the checker took the
interface's new limits (128 in all, 40 on ID 2, 12 on IDs 3 and 4, 127
writes). With the limit on ID 3 set to 4, the workload at ``L`` = 200
failed on "5 read bursts of ID 3 outstanding", as it must.

The start-up figure became that of a row whose width is a multiple of 16
blocks, measured from two 16-wide passes of different height. Workload
figures at N = 15 (old figure definitions in the first two columns):

==============================  =============  ==============  ======  =======  ========  =======
Figure                          4b8c898, L 10  4b8c898, L 200  L = 10  L = 200  L 10-200  L = 250
==============================  =============  ==============  ======  =======  ========  =======
``block_cycles``                128.00         509.94          128.00  128.00   128.03    128.00
``row_startup_cycles``          168.0 (a)      1,819.8 (a)     152.0   342.0    347.2     392.0
``propagate_cycles_per_block``  1.71           2.01            1.70    1.71     1.66      1.76
``qp_cycles_per_block``         1.50 (b)       1.91 (b)        1.50    1.50     1.61      1.71
``reads_outstanding_max``       16 (b)         16 (b)          91      128      128       128
``frame_load_pct``              97.06 (b)      381.10 (b)      97.04   97.64    97.63     97.94
==============================  =============  ==============  ======  =======  ========  =======

(a) the blended figure of a 16-block and an 8-block row. (b) the new
figures, measured on the old RTL with the new bench.

The twelve bench runs pass in the project's simulator and in Verilator,
and so do ``bench-fault`` (fails on its inverted word), ``bench-random``
and, at ``L`` = 200, ``test=core_reset``, ``test=chain``,
``test=pauses`` and ``test=functional``, and ``test=stress`` at
``+latency=1:250``. The parameter run at N = 15 gives 128.00 at
``L`` = 200. At N = 24 it gives 92.36 cycles a block at ``L`` = 200 and
85.03 at 10 (85.11 before), against 80. That shortfall is the same at a
latency of 1, so it is not the reads in flight, and it stays in
signoff/pending.

Not done: a deeper row prefetch. At 240 blocks a row the last block reads
window slots 5, 6, 7, 0 and 1, where the next row's pairs go, so the
latency adds to the start-up in full (152 to 342 cycles). Only a window
layout whose slot of a group changes from row to row would shorten it, by
about 64 cycles, and the frame budget does not need it.
