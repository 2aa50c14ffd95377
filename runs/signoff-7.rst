Run signoff-7: first re-closure of the changed RTL
==================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 2c1fa32,
the RTL with the changed fetch schedule (run estimate-1). Synthesis gave
55,674 cells (8,556.4 um2 of standard cells), against 55,573 and 8,557.2 in
release 1.0. The frozen variant passed 27 checks, the bench, coverage,
mutants, equivalence and the rtl check among them, and failed one::

  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.022633 ns (at least 0), u_sad.segment[48]$_DFF_P_/QN
        to u_sad.g_engine[4].u_engine.half_sum_q[0][8]$_DFF_P_/D; 1 of 28816 endpoints miss

The run was stopped there, before the ECO variant, since the fault lay in
the frozen layout. The flow's own reports showed where it came from:

==========================  =================  ==========
Setup at SS (flow's timer)  release 1.0        signoff-7
==========================  =================  ==========
after the tree, repaired    +20.7              -114.1
global route                +14.6              -53.4
detailed route              +27.7              -37.5
==========================  =================  ==========

The failing ends are the SAD engines' row sums (``half_sum_q``), thirteen
full adders behind the segment and current-row registers, whose logic the
change did not touch. The repair after the tree left them at -114 ps with
most adders on the regular threshold. Its log showed why::

  [INFO RSZ-9934] A few ends lie far behind all others; they were set apart, so that the others could meet.
  [INFO RSZ-9962] The miss is over 4 % of the period, so it was not closed at higher prices or in the clock tree.
  [INFO LPN-0116] The worst path runs from test_mode to apb_pready, with slack -4664.042.

The layout steps leave ``test_mode`` free so that both reset sources of the
bypass are timed, and its path into ``apb_pready`` misses by 4.7 ns, which
no repair can mend. Release 1.0 had the same path and its repair closed the
rest by chance; here the second high-effort pass went from 11 failing ends
to 104. Each sign-off mode holds ``test_mode`` constant, so no path starts
at the port. The layout steps now cut timing from it (commit f3d3ddc). On
the same netlist, from global placement on:

==========================  ==========  =========
Flow's timer                signoff-7   with cut
==========================  ==========  =========
setup at SS after the tree  -114.1      +61.4
setup at SS, routed         -37.5       +153.5
hold at FF, routed          +13.2       +11.6
clk spread at SS, routed    59.6        55.7
memory clock pin slew, SS   up to 65.3  up to 37.5
router and antenna faults   0           0
==========================  ==========  =========

The worst path of release 1.0 that the hand-off review noted (intra
``predict_block_column`` to ``horizontal_q``, capture clock 41 ps ahead of
launch) is no longer among the twenty worst. The memories' clock pins,
which saw 63 to 65 ps of slew at SS, see 28 to 37 ps.
