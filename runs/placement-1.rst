Run placement-1: block_cycles against the arrays' placement
===========================================================

Bursts split at 4 KB boundaries, so the start-ups of the two estimate
passes behind ``block_cycles`` can move with where the arrays lie, while
every block inside a row takes ``T``. The base's workload case was written
again with the measure's two frames placed 1 to 113 lines (32 bytes) apart
from the arrays before them, in twelve ways (1/1, 9/1, 1/9, 17/33, 33/17,
49/5, 65/97, 97/65, 113/7, 7/113, 25/41 and 57/3 lines), and with the
whole case moved by 0 to 3.5 KB in 512-byte steps, by a script outside
the repository that calls the case generator.

Every placement gave 128.00 at ``L`` = 200 and at ``L`` = 250, with this
release's RTL and with release 1.7's (e3533e6, at ``L`` = 250, eight of the
placements). A spread of 127.75 to 128.25 at ``L`` = 250 by placement was
reported for release 1.7 and was not seen in these placements, so the
specification states the effect without a bound.
