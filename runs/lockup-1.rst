Run lockup-1: the scan lockup window
====================================

The interface and the integration notes let the tester put the rising
edges of ``clk`` and ``pclk`` up to 4 ns apart in shift. Chain 15's lockup
latch (clocked by ``pclk``, open while it is low) opens 5 ns after the edge
that launched its bit, so with ``clk`` 4 ns ahead the bit has 1 ns from the
opening edge to the first ``clk`` flop's scan input, and with ``clk`` 4 ns
behind that flop's edge comes 1 ns before the latch opens. The only bound
on the latch's path was the crossing bound of 1.25 ns without latencies,
which allows about 3.8 ns less setup, and the allow reason claimed half a
period.

The shift constraints now bound ``scan_lockup_15`` to ``clk`` at 1,000 ps
(``set_max_delay``) and -1,000 ps (``set_min_delay``) with the clock
latencies counted. The crossing bound and the hold exception take
``pclk``'s edge-triggered flops and its inputs only, so the latch's hold
check is no longer excepted. On a routed base database of this release's
first layout (signoff run --only slack):

======  ===========  =========================================
Check   Slack at SS  Path
======  ===========  =========================================
setup   +1,035.7 ps  latch Q 129.6 ps after the pclk fall at the
                     latch; ``clk`` at the flop 215.0 ps
hold    +843.6 ps    the same path, short side
======  ===========  =========================================

The sign-off command's sdc, constrained and exceptions checks pass on it
(14 exceptions, 238 excepted endpoints). The figures of the released
layouts are in run signoff-16.
