Run rates-1: propagate and QP rates on rows of other widths
===========================================================

``make bench-rate-widths`` writes the workload case with its propagate
and QP measures (passes of 6 and 14 rows, random vectors) at each row
width and runs it at ``L`` = 200 in the base (commit b83aacf's RTL). The
ring of propagate-in values keeps 11 beats in flight over 208 cycles, so
a pass takes at least 208 cycles over the fewest blocks that 11
consecutive beats cover; a beat covers 16 blocks, and a row's last beat
the rest.

=============  ===========  =========  ======
Blocks a row   Ring bound   Propagate  QP
=============  ===========  =========  ======
1              18.91        22.62      22.62
8              2.36         2.47       2.50
17             2.42         2.52       2.43
20             2.00         2.01       2.02
24             1.63         1.63       1.60
33             1.79         1.80       1.75
64             1.18         1.71       1.50
160            1.18         1.81       1.50
240            1.18         1.77       1.50
=============  ===========  =========  ======

Rows whose width is a multiple of 16 blocks keep both passes' rates (two
cycles and 1.5 cycles a block), and the others follow the ring's bound
within 0.16 cycles above 1 block a row. The specification's former figure
of 1.9 cycles a block at 20 blocks took the average of 10 blocks a beat in
place of the fewest blocks of 11 beats.
