Run ends-1: scan chain ends near the mean clock arrival (trial)
===============================================================

The targets check holds every port register to 30 ps of the mean clock
arrival. In run signoff-17 it failed in ``lae24`` (57.2 ps at SS, seven
registers outside) and ``lae1g`` (35.2 ps, one outside). Every register
outside is the first flop after a ``scan_in`` port or the last before a
``scan_out`` port, and each sits in the SAD array, whose leaves arrive 40
to 57 ps after the register mean at SS since the array was fenced into the
foot of its column (run floor-1). For example, in ``lae24``::

  scan_in[0] -> u_sad.g_current_block[2].left_half[27]   +49.1 ps at SS
  scan_in[1] -> u_sad.g_coarse_block[2].stored[43]       +40.4 ps
  scan_in[4] -> u_sad.g_engine[21].u_engine.cost[2]      +49.8 ps (run signoff-16)
  scan_out[0] <- u_sad.g_coarse_block[5].stored[53]      +42.8 ps (run signoff-16)

Scan reorder walks each chain from its ``scan_in`` pin to its ``scan_out``
pin by place and leaf skew, and takes no account of the arrival at the
chain's first and last flop.

Change. Scan reorder measures each leaf's arrival at the slow corner as
well as the fast one, and with ``end_window`` set (in ps) takes a chain's
head and tail units from the leaves within that window of their clock's
mean at both corners, the nearest to the pin among them, before the walk
between them. ``end_window`` is empty in the flow (commit after run
signoff-17), which gives the chain order of release 1.8 exactly: the base's
``scan_chain_order.txt`` after the tree stage was equal byte for byte to
run signoff-17's (``make build/flow/4_cts.odb``, eight threads).

Trial. Each product built through the routes and the own scripts with
``end_window`` 10 ps (a third of the port window), the layout stages at two
threads through a router hook (``make PRODUCT=... final check-targets
report-hold-buffers``). A first try at half the window at the slow corner
alone left the routed derivative's ends 19.9 ps off the mean.

============================  ==========================  ====================
Figure                        lae24 before / after        lae1g before / after
============================  ==========================  ====================
port registers, SS / TT / FF  57.2 / 49.1 / 44.5 ps,      35.2 at SS (run
                              fail; 20.7 / 14.3 / 15.3    signoff-17); 9.4 /
                              pass                        8.3 / 9.3 pass
hold cells                    2,758 / 1,989               3,307 / 3,096
setup at SS, routes /         +86.5, +65.0 /              +49.6, +25.0 /
after power recovery, ps      +63.7, +63.8                -5.5, -5.4
scan wire                     61,944 / 62,732 um          55,623 / 56,382 um
============================  ==========================  ====================

The base passed at 13.6 / 8.5 / 10.5 ps with 2,430 hold cells and +65.0 ps
of setup after power recovery (no build of the base before the change at
two threads).

Not settled, so the window stays off: ``lae1g`` lost its setup margin
(26 endpoints in ``u_sad.u_intra`` and the SAD engines, TNS -79.5 ps, the
worst with its launch clock 51 ps later than its capture), which was not
traced to the reorder or to the run; the hold cell counts swing by about
900 between builds that differ only in scan order, so the ``lae24`` figure
is not credited to the change; no sign-off, scan shift, equivalence or
shift-mode timing was run on the trial layouts.
