Run schedule-1: the row start-up at 24 engines
==============================================

At N = 24 the parameter run (``tests/cases/n24/workload.case``, rows of 8
and 40 blocks) gives 80.12 cycles a block at a read latency ``L`` of 10 and
80.00 at 200 (commit 6119755). A probe outside the repository was bound to
the parameter testbench. For every block that the SAD array starts it
printed the cycles since the previous start and which start condition had
held it (the front sequencer, the set-up of the next block, the fill count
from the fetch unit or the record ring). For every window job it printed
the cycle of its load, of its last read address and of its last window
and coarse words.

Every block inside a row starts exactly ``T`` = 80 cycles after the one
before it, in both passes and at both latencies. Block 1 of each row is
the only exception, and it is the same in both passes (it waits for window
group 2, which a row of 8 or 40 blocks does not fetch before the row
starts). The 8 cycles all fall at the start of block row 1. The first
block of the 40-block row waits 233 cycles for its window after the search
of the block before it has ended, against 225 in the 8-block row, and
8 / 64 gives the whole 0.12. They are therefore row start-up, and the
RTL is not changed.

From N = 20 on, block 0 of a row waits for pair -2 and -1, pair 0 and 1 and
group -3, which the window fetch writes in that order through the port's
read data slots. Both rows load these jobs and issue their reads at the
same cycles, counted from the start of the row's last block. They differ
in what lies ahead of pair -2 and -1 in the read data. In the 40-block row
the fetch unit is in its steady state when the row ends. At ``L`` = 10 all
128 bursts are in flight, and the beats wait in the slots until the window
and current memories take them. The row's last group (21) took 129 cycles
to issue its 64 reads (33 of them waiting for room and 32 behind surround
reads), and its last word was written 41 cycles before the last block
started. In the 8-block row the last group (5) was written 118 cycles
before it. The pair's first word therefore went in 31 cycles after the
last block started, against 1 cycle before it. Each later job follows it
in order, so group -3 and block 0 come 8 cycles later as well. At
``L`` = 200 the start waits for the latency of pair 0 and 1, by which
time pair -2 and -1 is written in both rows (172 cycles after the last
block starts), so both rows start alike.

Trace at ``L`` = 10, in cycles from the start of the pass in the SAD array,
lines cut after their first fields (S a block start, WL a window job
loaded, WA its last read address, WJ its last window word)::

  8x2   TR 809  WL row 1 idx 0 group -2 pair 1 rot 0 need 5 free 5
  8x2   TR 821  WJ end of window words row 0 idx 6 group 5
  8x2   TR 873  WA last read address, grants 810..873, waited behind surround 0, no room 0
  8x2   TR 939  S blk 7 bx 7 by 0 gap 80 waits busy 79 prep 0 fill 0 out 0
  8x2   TR 1050 WJ end of window words row 1 idx 0 group -2
  8x2   TR 1173 WJ end of window words row 1 idx 1 group 0
  8x2   TR 1237 WJ end of window words row 1 idx 2 group -3
  8x2   TR 1244 S blk 8 bx 0 by 1 gap 305 waits busy 79 prep 0 fill 225 out 0
  40x2  TR 3049 WL row 0 idx 22 group 21 pair 0 rot 0 need 33 free 33
  40x2  TR 3178 WA last read address, grants 3050..3178, waited behind surround 32, no room 33
  40x2  TR 3369 WL row 1 idx 0 group -2 pair 1 rot 0 need 37 free 37
  40x2  TR 3433 WA last read address, grants 3370..3433, waited behind surround 0, no room 0
  40x2  TR 3458 WJ end of window words row 0 idx 22 group 21
  40x2  TR 3499 S blk 39 bx 39 by 0 gap 80 waits busy 79 prep 0 fill 0 out 0
  40x2  TR 3618 WJ end of window words row 1 idx 0 group -2
  40x2  TR 3741 WJ end of window words row 1 idx 1 group 0
  40x2  TR 3805 WJ end of window words row 1 idx 2 group -3
  40x2  TR 3812 S blk 40 bx 0 by 1 gap 313 waits busy 79 prep 0 fill 233 out 0

The same events in cycles from the start of the row's last block:

==============================================  ==============  ==============
Event at ``L`` = 10                             8x2             40x2
==============================================  ==============  ==============
last window word of row 0's last group          -118            -41
reads of pair -2 and -1                         -129 to -66     -129 to -66
first word of pair -2 and -1                    -1              +31
last word of pair -2 and -1                     +111            +119
pair 0 and 1 loaded                             +110            +110
last word of pair 0 and 1                       +234            +242
last word of group -3                           +298            +306
block 0 of row 1 starts                         +305            +313
==============================================  ==============  ==============

Start gaps of the first blocks of each row, in cycles from the previous
block's start (block 0 of row 0 from the start of the pass), with the wait
beyond ``T`` in brackets. The 16x2 and 48x2 passes are those of the
derivative's workload case (``tests/cases/lae24/workload.case``), run with
``+latency=10`` and ``+latency=200``:

=====  =======  ====================  =============================
Rows   ``L``    row 0, blocks 0 to 3  row 1, blocks 0 to 3
=====  =======  ====================  =============================
8x2    10       359, 100, 80, 80      305 (225), 100 (20), 80, 80
40x2   10       359, 100, 80, 80      313 (233), 100 (20), 80, 80
8x2    200      624, 130, 80, 80      448 (368), 163 (83), 80, 80
40x2   200      624, 130, 80, 80      448 (368), 163 (83), 80, 80
16x2   10       423, 80, 80, 80       322 (242), 80, 80, 80
48x2   10       423, 80, 80, 80       322 (242), 80, 80, 80
16x2   200      754, 80, 80, 80       587 (507), 80, 80, 80
48x2   200      754, 80, 80, 80       587 (507), 80, 80, 80
=====  =======  ====================  =============================

In a row whose width is a multiple of 16 blocks, as at 240, the last block
reads the slots of groups -2 to 1 of the next row. Both pairs are then
loaded only when its refinement reads end (110 cycles after it starts), and
the free slot takes group 2 of the next row before the row ends, so block 1
does not wait for it. The start-up runs from the same point at every such
width, and the runs of this record found it equal. In rows of 8 or 40 blocks
pair -2 and -1 is loaded 130 cycles before the last block starts, and what
it finds ahead of it in the read data depends on the row's length. The
row-1 wait of such a row is the workload figure
``row_startup_cycles`` (242.0 at ``L`` = 10, 507.0 at 200). The
derivative's workload measures ``block_cycles`` on 16x2 and 48x2 passes and
gives 80.00 at ``L`` = 10 and at 200. Scratch cases of 16 against 32, 32
against 48 and 16 against 240 blocks a row at N = 24 give 80.00 at both
latencies, and 16 against 48 at N = 20 gives 96.00.

With the latency drawn from 10 to 200 for each read (``+latency=10:200``)
the two measured passes draw different latencies at their starts, and the
difference enters ``block_cycles``:

=============================  ========  ==============================  ============================
Case                           Seeds     ``block_cycles``                Blocks inside a row
=============================  ========  ==============================  ============================
workload, N = 15, 8x2 40x2     1 to 3    128.19, 128.19, 128.02          all at 128
lae24 workload, 16x2 48x2      1 to 5    79.80, 79.78, 80.14, 79.58,     all at 80
                                         80.34
n24 workload, 8x2 40x2         1         80.42                           39 cycles lost (a)
=============================  ========  ==============================  ============================

(a) six blocks from 11 to 23 of the 40-block pass's first row, each waiting
2 to 10 cycles for its window group.

At N = 15, seed 1, the 40-block pass's first block starts 9 cycles later
than the 8-block pass's and its second row 3 later, which is the 12 cycles
of 128.19. The parameter run at N = 24 with the align case before the
workload (``make bench-param-latency``) gives 79.64.

Not checked: the waits inside the 40-block pass with drawn latencies were
not traced beyond the window groups' reads, which waited 81 to 87 cycles
each for room among the 128 bursts in flight. No block inside a 16-block
or 48-block row waited in the five seeds run, and none inside any row at
a fixed latency of 10 or 200, but rows of 240 blocks with drawn latencies
were not run. Engine counts other than 20
and 24, and rows of 64 blocks or more other than 240, were not run, and
neither was a gate-level netlist.
