Run widths-1: waits inside rows by row width, and the propagate rates over draws
=================================================================================

The questions: in which rows, under which orders between IDs and at which
fixed read latencies does every block inside a row keep ``T``, at N = 24
and at the other engine counts; and how far do the propagate and QP rates
by row width move when the measure passes' records are drawn anew? The RTL
is release 1.8's (commit 9e882a6, unchanged); the test code is commit
6676e54, run from a clean clone of it.

Waits by row width
------------------

``make bench-read-widths`` writes an estimate pass of four rows of the
panning pair at every width from 1 to 240 blocks (tests/read_order,
``--case read_widths``) and runs the passes one after another, split into
``READ_WIDTHS_GROUPS`` runs, under six orders between IDs when beats of both
are due: the oldest first, ID 0's first, ID 1's first, the youngest first,
round robin (the ID after the last beat's first) and a choice drawn each
cycle (the memory model's reordering, seeds 1 to 4). Each order runs at a
fixed latency of 200 and of 10 from the address handshake, one beat a
cycle, with write responses 10 cycles after a burst's last beat. A block
from block 2 of a row on that starts more than ``T`` cycles after the one
before it waits; blocks 0 and 1 are the row start-up. The testbench gives
each pass's waits and the most cycles in one row.

Commands (from the clean clone, 12 simulations side by side)::

  make PRODUCT=lae24 bench-read-widths READ_WIDTHS_JOBS=12
  make PRODUCT=lae24 bench-read-widths READ_WIDTHS_JOBS=12 READ_WIDTHS_GROUPS=5
  make PRODUCT=lae bench-read-widths READ_WIDTHS_JOBS=12
  make PRODUCT=lae1g bench-read-widths READ_WIDTHS_JOBS=12
  make PRODUCT=lae bench-read-widths READ_WIDTHS_ENGINES=N READ_WIDTHS_JOBS=12   (N = 16, 17, 18, 20)
  make PRODUCT=lae bench-read-widths READ_WIDTHS_ENGINES=17 READ_WIDTHS_JOBS=12 READ_WIDTHS_GROUPS=5

Every run passed (no bench failure, a figure for every pass). The same
commands on the working tree before the commit gave the same figures for
12 runs of ``lae24``.

* N = 15 (base and speed grade), 16, 18 and 20: no block inside a row
  waits, at any width, under any order, at either latency.
* N = 24: rows whose width is a multiple of 16 blocks wait under no order
  at either latency. At ``L`` = 200 rows of 8 to 15 blocks and rows that
  leave 8 to 15 blocks over a multiple of 16 wait under one order or more
  (ID 0 first and the youngest first at all of them, the oldest first,
  round robin and drawn choices where 10 to 15 are left, ID 1 first where
  9 to 15 are left below 16 blocks and 10 to 15 above). At ``L`` = 10 rows
  of 4 and 6 to 15 blocks and rows that leave 4 to 15 wait; rows of 1 to 3
  and of 5 blocks wait under none. Round robin at ``L`` = 10 waits only at
  7 and 8 blocks.
* N = 17: only block 3 of a pass's first row waits, at ``L`` = 200, with
  the oldest first, ID 1 first or drawn choices, at rows of 7 to 15 blocks
  and rows that leave 6 to 15 over a multiple of 16 (drawn choices at 6 to
  12 widths a seed). At ``L`` = 10, and under ID 0 first, the youngest first
  and round robin, none waits.

The most cycles that one row waits at N = 24, the larger of the two
sequences (in brackets, widths of 17 blocks and more):

==============================  ============  ============
Order                           ``L`` = 200   ``L`` = 10
==============================  ============  ============
Oldest first                    10 (6)        4 (4)
ID 0 first                      41 (41)       114 (25)
Youngest first                  41 (41)       114 (25)
ID 1 first                      78 (22)       52 (4)
Round robin                     4 (1)         7 (0)
Drawn, seeds 1 to 4             50 (13)       41 (4)
==============================  ============  ============

114 cycles is a row of 6 blocks, 78 one of 12 and 52 one of 10. The
fixed orders' figures differ between the 12 and the 5 runs by up to 3
cycles a row (ID 1 first at 11 and 12 blocks, round robin at 11 and 12,
the oldest first at 10), since a pass starts after another one; with
drawn choices each sequence draws anew. The waits fall in the rows after
a pass's first, except at ``L`` = 10 under ID 0 first, ID 1 first, the
youngest first and drawn choices, where block 3, 5 or 7 of the first row
waits as well. At N = 17 the two sequences differ by 1 cycle at some
widths: at most 6 with the oldest first and 8 with ID 1 first in both, and
with drawn choices 4 in the 12 runs and 5 in the 5.

The largest figures are those of one frame pair and two sequences of
passes, not bounds. Rows of 240 blocks keep ``T`` in every run.

Propagate and QP rates over draws
---------------------------------

``make bench-rate-widths RATE_DRAWS="1 2 3 4 5 6 7 8"`` writes the
workload case at each width of ``RATE_WIDTHS`` with its propagate and QP
measure passes of 14 and 135 rows drawn anew for each seed
(``--rate-draw``: intra log-uniform from 1 to 16,384, inter uniform from 0
to 1.5 intra, vectors uniform over the clamp range) and runs it at
``L`` = 200, in the base, ``lae24`` and ``lae1g``. Without ``RATE_DRAWS``
the target is unchanged and gives run rates-2's figures.

=============  =====================  ====================  ===========
Blocks a row   Propagate, rates-2's   Propagate, 8 draws    QP, 8 draws
               records                (three products)
=============  =====================  ====================  ===========
240            1.86                   1.86 to 1.88          1.50
160            1.84                   1.85 to 1.87          1.50
64             1.80                   1.79 to 1.82          1.50
33             1.81                   1.81 to 1.87          1.76
24             1.67                   1.68 to 1.73          1.62
20             1.98                   1.98                  1.93
17             2.32                   2.31 to 2.33          2.27
8              2.29                   2.28 to 2.30          2.29
1              17.46                  17.46                 17.46
=============  =====================  ====================  ===========

QP gives run rates-2's figure with every draw in every product. The
propagate figures of ``lae24`` differ from the base's by 0.01 to 0.03 at
17, 24 and 33 blocks in some draws; ``lae1g`` gives the base's. The
largest propagate figure lies up to 0.06 cycles a block above rates-2's
(at 24 and 33 blocks).
