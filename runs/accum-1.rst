Run accum-1: accumulating propagate passes
==========================================

The requirement is one block per two cycles in propagation, with or
without the accumulate bit. ``make bench-propagate-rate``
(tests/propagate_rate) runs accumulating passes of 240 x 135 and 240 x 67
blocks at ``L`` = 200, with intra drawn log-uniformly from 1 to 16,384,
inter from 0 to 1.5 times intra, vectors over mvx -48 to 47 and mvy -25 to
25, random propagate-in values (0 to 16,383) and existing values (0 to
32,767), and fails above 2.00 cycles a block on either figure.

Cause
-----

Cycle counts on release 1.7's RTL in the 240 x 135 pass:

=========================================  ===============  ===========
Wait, cycles                               With the bit     Without
=========================================  ===============  ===========
input held by the row ``s - 12`` rule      14,348           6,910
input held by band room                    19,727           20,036
drain beat held for the fetch drain        19,878           3,265
=========================================  ===============  ===========

The drain read a beat's four existing words one at a time from staging
memory 0 (5.6 cycles a beat, refused 1,184 times by the record feeder),
and the 12-beat ring of existing values, fewer than a row's 15 beats, made
it wait 5,224 cycles for reads. While a drain beat is held, free band-port
slots go unused, the drain falls behind and the row rule stops the input.
Reading the words ahead alone left 11,016 cycles of waiting for existing
beats, and the passes' tails were set by the rows left after the last
source block, fed at 12 single-beat bursts of ID 4 per 208 cycles.

Change
------

The stream unit reads the oldest existing beat from the ring into a
register of four words ahead of its drain beat, or loads a beat that
arrives into an empty ring straight into the register; the drain takes a
beat in one cycle with 16 saturating adds. Once the feeder has taken the
pass's last block, the ring takes all 32 slots of memory 0 with two-beat
bursts, 12 bursts of ID 4 at most. Registers +225 (a 256-bit register and
51 control bits, 82 removed from the drain); synthesized standard-cell
area +167.7 um2 in the base.

=========================================  ===============  ===========
Cycles a block, ``L`` = 200                Release 1.7 RTL  This release
=========================================  ===============  ===========
240 x 135, whole pass                      2.21             1.94
240 x 135 against 240 x 67                 2.15             1.91
pair of 6 and 14 rows, 240 wide, 5 seeds   2.20 to 2.38     1.85 to 1.95
pair, 160 wide                             2.17 to 2.40     1.86 to 1.98
pair, 64 wide                              2.07 to 2.43     1.82 to 1.95
all vectors zero / all equal               1.90 / 1.95      1.88 / 1.86
=========================================  ===============  ===========

At ``L`` = 10 the pairs take 1.79 to 1.92. The same in all three
products; the bench figures (``propagate_cycles_per_block`` 1.71 and the
rest) are unchanged. The 160-wide pair reaches 1.98 on two seeds, so the
margin is thin there, and an accumulating pass keeps the in-order read
data slots about 93% busy, which holds equal vectors at 1.86 to 1.88
against 1.50 without the bit. The fault target sets the bar at 1.00 and
inverts one expected value, and must fail on each alone.
