Run signoff-3: first make signoff from a clean clone
====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
410e552: the flow from synthesis to GDS, the hand-off views, the sign-off
command and the five own scripts. 26 checks passed, drc among them (66 of
330 windows, no marker outside the stock rules), ir, crossings, equiv,
gatesim and mutants, and every own script passed. One check failed::

  FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.005094 ns (at least 0),
             u_fetch.u_window.win_wr_data[86]$_DFF_P_/QN to u_sad.u_win_mem1.u_ram/wd_in[86]
        fail hold/shift/FF: -0.005094 ns (at least 0), the same path

The routed repair had found 33 hold misses and inserted 1,427 buffers, but
the round was undone::

  [ERROR DPL-0050] No fillers found for RVTN.
  [WARNING RCX-0913] Round 1 failed: DPL-0050
  [INFO RCX-0912] Round 1 undone: DPL-0050.

The decap cells that filled the edge row under the pins (commit 92775b8)
were the only filler instances in the design before the final fill, and
the repair's legalizer took them as the filler set, which has no RVT
master. The same error had undone the routed repair of runs route-4 and
route-5, whose hold at FF was +5.1 and +0.2 ps by chance. Without those
cells the round was kept on the route-5 database (hold at FF from +0.2 to
+5.0 ps by the layout tool's timer). The edge row is now blocked by
placement blockages between its taps instead of filled.

Since this was a clean clone outside the project's usual place, the lock
check had nothing to compare (N/A). The record check wrote 18 figures.
