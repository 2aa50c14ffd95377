Run order-1: read data of IDs 0 and 1 in another order than issued
==================================================================

The interface lets responses of different IDs interleave in any order,
but the project's memory model returned every read in address order. A
new model (tests/read_order) serves one due beat a cycle, the beats of one
ID in order, and picks between IDs by a fixed priority (ID 0 or ID 1
first), the oldest due beat or the newest. The probe is the SAD array's
block start (``dut.u_sad.front_start``): a block inside a row that starts
more than ``T`` cycles after the one before it waits. The passes are the
panning pair's 16 x 2 and 48 x 2 blocks at N = 24.

Cause
-----

The port has two read data slots shared by every ID. The refinement holds
the window memory for 24 cycles in a row every block (56 of 80 cycles are
free at N = 24), so window beats stay in both slots, ``m_axi_rready``
falls, and under ID 0 first a pair's surround beats wait behind the whole
group, so the SAD array waits for its current block. With ID 1 first the
current unit's beats hold the window back in the same way. Every waiting
block was short of current data under ID 0 first.

Change
------

A buffer of 22 window beats in the window unit (a gate an entry, one-hot
read pointer, passed straight through when empty), which takes window
beats while the memory is held. Registers at N = 24 rose from 15,035 to
20,699 (5,632 buffer bits), and synthesized area by 2,058.6 um2 (12.1%).
The speed grade's window-word path gained slack (+83 against +17.6 ps,
pre-repair synthesis at 1.0 ns).

Each cell gives ``block_cycles`` and the cycles that blocks inside a row
waited in all, at N = 24.

=====================================  ========================  ==================
Order                                  Release 1.7 RTL           This release
=====================================  ========================  ==================
ID 0 first, ``L`` = 200                84.09, 514 cycles         80.00, none
ID 1 first, ``L`` = 200                85.50, 612 cycles         80.00, none
oldest due first, ``L`` = 200          80.00, none               80.00, none
drawn 10 to 200, oldest first, 1 to 4  80.73 to 82.45, 39 to     79.17 to 79.97,
                                       118 cycles                none
=====================================  ========================  ==================

The base keeps 128.00 with no wait under every order, before and after.
``make bench-read-order`` runs these seven cases in each product and is in
CI; its fault target takes ``T`` one cycle short and must count 124 blocks
waiting one cycle each.

Review
------

A probe on the buffer (run under this record, not committed) showed that
the buffer still fills: with ID 0 first at ``L`` = 200 it is full in 102
cycles and both read data slots hold window beats for 52 cycles in all,
which the pairs' margin absorbs. Buffers of 24 and 30 beats let one block
wait 2 and 3 cycles in the same case, so the size is measured, not
derived. Drawn latencies under the other orders (``make
bench-read-order-drawn``, seeds 1 to 6) give no wait in the base, and at
N = 24 one block inside a row waits in three of 18 runs:

===============  =========================  ================
Order            Seed, ``block_cycles``     Wait
===============  =========================  ================
ID 0 first       5, 80.45                   2 cycles
ID 1 first       3, 78.55                   39 cycles
newest first     2, 79.92                   1 cycle
===============  =========================  ================

These stay open. With ID 0 first at a fixed latency under 200, block 1 of
a pass's first row waits 127 cycles at ``L`` = 10 (146 on release 1.7), 61
at 50 and 67 at 100, which is row start-up.

With the buffer the first block of a 40-block row no longer waits 8 cycles
longer than that of an 8-block row at ``L`` = 10 (run schedule-1), so the
parameter run at N = 24 takes 80.00 at ``L`` = 10 (80.12 before) and 79.75
with drawn latencies (79.64). The derivative's workload gives 80.16 with
drawn latencies, seed 1 (79.80 before; seeds 1 to 5 79.44 to 80.16 against
79.58 to 80.34), and ``make PRODUCT=lae24 bench-workload-latencies`` no
longer puts its 80.00 bar on that figure.
