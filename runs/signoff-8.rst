Run signoff-8: re-closure of the changed RTL
============================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 722823d:
the changed fetch schedule (run estimate-1), the layout steps with timing
from ``test_mode`` cut (run signoff-7) and the standalone view SDCs with
their check. The frozen database was rebuilt from the RTL at the fixed
outline, the late kit update ran as the ECO on it, and the views were
written. The flow's stages took 4 minutes, the ECO 3, the views 14, and the
whole run 71. Both variants passed::

  SIGNOFF PASS lae-frozen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lae-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Eleven of the twelve own scripts passed. The view SDC check failed 3 of its
12 comparisons, all in mode shift and all with more slack in the view than
in sign-off::

  FAIL frozen shift SS slack: hold 0.037488 ns against 0.035212 ns, +2.276 ps, beyond 2 ps
  FAIL eco shift SS slack: hold 0.037462 ns against 0.034984 ns, +2.478 ps, beyond 2 ps
  FAIL eco shift FF slack: setup 1.161766 ns against 1.158323 ns, +3.443 ps, beyond 2 ps

Sign-off times with its own copies of the kit's sequential Liberty, in
which the clock gates' arc from ``CLK`` to ``GCLK`` has lost its condition
``(ENA) + (!ENA * SE)``; the copies differ from the kit in nothing else. In
mode shift scan enable drives every gate's ``SE``, and the kit's conditional
arc then times the gated clocks a few ps apart from sign-off's. Timed with sign-off's copies, the
same three view SDCs agree to 0.000 ps. The check now times a comparison
again with those copies where the kit's Liberty misses, and passes it only
if that one agrees (commit 6af77e9). On this run's build it gives:

========  ======  ======  ===========  ============  ==========  ===========
Database  Mode    Corner  Setup (ns)   Difference    Hold (ns)   Difference
========  ======  ======  ===========  ============  ==========  ===========
frozen    func    SS      0.161890     +0.000        0.035212    +0.000
frozen    func    TT      0.376072     -0.000        0.021046    -0.000
frozen    func    FF      0.447696     +0.630        0.012852    +0.000
frozen    shift   SS      1.063853     +0.000        0.037488    +2.276 (a)
frozen    shift   TT      1.124850     +0.000        0.021633    +0.587
frozen    shift   FF      1.159119     +0.000        0.013087    +0.235
eco       func    SS      0.157618     +0.000        0.034984    +0.000
eco       func    TT      0.373241     +0.000        0.020589    +0.000
eco       func    FF      0.446642     -0.081        0.012877    -0.000
eco       shift   SS      1.068539     -0.000        0.037462    +2.478 (a)
eco       shift   TT      1.128392     +0.864        0.021735    +1.146
eco       shift   FF      1.161766     +3.443 (a)    0.013082    +0.205
========  ======  ======  ===========  ============  ==========  ===========

Differences are in ps, view less sign-off, with the kit's Liberty. (a) 0.000
with sign-off's Liberty copies. The other differences up to 1.1 ps have the
same cause. The check took 3.6 minutes for the 12 sessions, four at a time.

Figures against release 1.0 (run signoff-6):

===============================  ==============  ==============  ==============
Figure                           signoff-6       signoff-8       signoff-8 ECO
===============================  ==============  ==============  ==============
synthesized cells                55,573          55,674          55,674
placed cells                     64,126          64,759          66,037
setup at SS, func                +37.4 ps        +161.9 ps       +157.6 ps
setup at SS, shift               +1,068 ps       +1,064 ps       +1,069 ps
hold at FF                       +12.7 ps        +12.9 ps        +12.9 ps
clock skew                       34.7 ps         33.9 ps         35.2 ps
clock-pin slew                   39.4 ps         41.4 ps         42.1 ps
port skew                        17.5 ps         19.2 ps         20.2 ps
static IR drop                   1.45%           1.45%           1.45%
power of the workload            58.4 mW         58.4 mW         58.5 mW
utilization                      58.3%           58.6%           58.8%
SLVT share                       9.59%           9.14%           9.04%
hold buffers                     4,523           4,369
mutants, random and control      29/30, 19/20    30/30, 19/20    same
===============================  ==============  ==============  ==============

The ECO replaced 1,277 banned instances (1,302 in release 1.0), all
four-input AOI and OAI gates, and left none; it moved no frozen cell, removed
1,277 and added 2,555, and routed 4,788 nets again. 98.03% of the 64,769
frozen cells and memories stay in place (97.80% with fill, decap and taps).
Insertion of ``clk`` at SS, TT and FF is 228.3, 164.6 and 129.4 ps (213.5
to 268.7 ps at SS), and of ``pclk`` 95.5, 68.5 and 53.4 ps. Chains hold 867
to 868 flops, with chain 15 at 120 ``pclk`` flops and the lockup latch as
before.

The review notes of release 1.0 were read again. The intra path from
``predict_block_column`` to ``horizontal_q`` is no longer among the twenty
worst, and the worst path at SS now ends in band memory 1's write data with
+153.5 ps by the flow's timer. The ``clk`` tree spreads over 55.7 ps at SS
(223.9 to 279.6 ps) by the flow's timer, against 53.9, and the memories'
clock pins see 28 to 37 ps of slew at SS, against 63 to 65 for the staging
memories and band memories 1 and 3.

Release run release-2: ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit 090ce43 gave SIGNOFF PASS for ``lae-frozen`` (29 checks,
lock and record included) and ``lae-eco`` (30 checks), and all twelve own
scripts passed, the view SDC check with the three notes above. Every
figure of both variants equals this run's. It took 76 minutes.
