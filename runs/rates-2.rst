Run rates-2: sustained propagate and QP rates by row width
==========================================================

``make bench-rate-widths`` writes the workload case at each row width with
its propagate and QP measure passes of 14 and 135 rows (``RATE_ROWS``,
``--rate-rows`` of model/gen_cases.py), random vectors, and runs it at
``L`` = 200. The rate is the difference of the two passes' durations over
the blocks between them. The RTL is release 1.8's (commit 9e882a6); the
base, ``lae24`` and ``lae1g`` gave the same figures at every width.

The same target with ``RATE_ROWS=6,14`` (the passes of run rates-1) and
``RATE_ROWS=14,54`` gave, in the base:

=============  ===================  ===================  ===================
Blocks a row   14 and 135 rows      6 and 14 rows        14 and 54 rows
               (propagate, QP)      (propagate, QP)      (propagate, QP)
=============  ===================  ===================  ===================
1              17.46, 17.46         22.62, 22.62         16.43, 16.43
8              2.29, 2.29           2.47, 2.50           2.27, 2.26
17             2.32, 2.27           2.52, 2.43           2.30, 2.23
20             1.98, 1.93           2.01, 2.02           1.97, 1.91
24             1.67, 1.62           1.63, 1.60           1.63, 1.62
33             1.81, 1.76           1.80, 1.75           1.81, 1.76
64             1.80, 1.50           1.71, 1.50           1.78, 1.50
160            1.84, 1.50           1.81, 1.50           1.82, 1.50
240            1.86, 1.50           1.77, 1.50           1.87, 1.50
=============  ===================  ===================  ===================

The passes of 6 and 14 rows reproduce run rates-1 exactly. At 1, 8, 17 and
20 blocks a row a pass of 6 rows is read ahead almost whole, so the
difference to it counts the rings' filling as well and lies above the
longer passes' figure; at 24, 33 and 64 to 240 blocks it lies at or below
it. At one block a row the figure still moves with the passes' length
(16.43 from 14 and 54 rows, 17.46 from 14 and 135).

The former ring figure (at least 208 cycles over the fewest blocks that 11
consecutive beats of propagate-in values cover: 2.00 at 20 blocks a row,
2.36 at 8, 18.91 at 1) is not a floor: QP takes 1.93, 2.29 and 17.46 there.
The figure counted 11 beats in flight, the fewest that the ring of 12
keeps; the cause was not traced further. The specification's Throughput now
gives the rates of the passes of 14 and 135 rows and no ring figure.
