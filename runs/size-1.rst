Run size-1: engine count
========================

The full RTL was synthesized at three values of ``ENGINES`` with the
project's synthesis script and constraints (slow corner, 1.25 ns). Counts
are standard-cell instances of the written netlist with the clock gates and
without the ten macros.

=======  ===========  ============  ======  ===========  =====
N        Cells        Logic cells   Flops   Cell area    SLVT
=======  ===========  ============  ======  ===========  =====
15       52,908       52,781        13,347  8,154 um2    2.1%
16       53,534       53,412        13,467  8,240 um2    2.0%
24       57,974       57,862        14,506  8,955 um2    2.5%
=======  ===========  ============  ======  ===========  =====

An engine with its share of the alignment select costs about 560 cells, so
no N in range comes below 52,000. N = 15 is nearest to the planned 50,000
and was set as the default. A block then takes 128 cycles, and
128 x 15 = 1,920 meets the estimate goal exactly.

The fetch unit was still being completed during this run, so the later
synthesis of the full RTL counts a few hundred more cells (run place-1:
54,423 at N = 15). N = 15 stays the nearest value.
