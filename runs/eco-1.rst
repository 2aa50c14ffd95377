Run eco-1: the late kit update on the frozen database
=====================================================

The ECO of run signoff-6 (commit 4449380) started from the re-closed
frozen database. ``make eco-kit`` found 56 banned masters by query in the
installed Liberty: 17 SLVT flip-flops and 13 four-input AOI and OAI gates
in each of L, R and SL. The banned instances of the frozen database,
counted before any change (build/eco/reports/banned_before.txt):

=====================  =====  =====  =====
Master                 L      R      SL
=====================  =====  =====  =====
SLVT flip-flops                      0
OAI22x1                57     1,070  70
AOI22x1                4      35     51
AOI211x1               1      14
total                                1,302
=====================  =====  =====  =====

The flow's register flavour is LVT, so no flop was banned. Each banned gate
became the non-inverting gate of the same inputs and Vt and an inverter
beside it (OAI22x1 to OA22x2 and INVx1, AOI22x1 to AO22x1 and INVx1,
AOI211x1 to AO211x2 and INVx1), chosen from the Liberty functions and
checked by truth table. Every other cell was locked during legalization
(the new cells moved at most 3 um) and during the repair, which ran on wires
extracted with the updated rules at SS, TT and FF with a hold margin of 0;
with the frozen flow's 10 ps it padded 2,727 passing endpoints with 1,542
buffers on an earlier database, so 0 was kept. The wires of 4,745 nets
whose pins changed or moved were destroyed before the incremental route.

======================================  ==========================  ==========
Figure                                  Own script                  Sign-off
======================================  ==========================  ==========
banned instances after                  0 (eco-banned-check)
frozen cells and memories in place      97.97% of 64,136
with fill, decap and taps               97.68% of 148,343
cells moved / removed / added           0 / 1,302 / 2,604           0 / 1,302 / 2,604
moved share of frozen cells             2.03% (goal at most 10%)    0.0203
nets rerouted                           4,893                       4,923
router violations, DRC violations       0                           0, 0
equivalence with the RTL                proved (eco-equivalence)    equiv and rtl pass
======================================  ==========================  ==========

Worst setup and hold in ps. The first two columns are the flow's own
reports of the ECO stage (func constraints with the scan ports free), the
other two the sign-off command.

=====================  ============  ============  ==========  ==========
Figure                 frozen, +8%   ECO           frozen      ECO
                       (flow)        (flow)        (sign-off)  (sign-off)
=====================  ============  ============  ==========  ==========
setup at SS            +11.3         +8.8          +37.4       +24.5
setup at TT            +312.6        +309.8        +318.4      +314.7
setup at FF            +444.6        +441.4        +449.4      +444.9
hold at SS             +24.7         +24.7         +34.7       +33.0
hold at FF             +6.3          +6.3          +12.7       +12.7
=====================  ============  ============  ==========  ==========

Before any change the frozen layout read +27.7 ps of setup at SS in the
flow's reports with the installed rules, so the capacitance rise cost
16.4 ps there and the replacements 2.5 more. The sign-off command read the
frozen database with the installed rules only; a sign-off run of the frozen
layout with the updated rules was made only on the earlier database (setup
+47.6 to +39.2 ps, hold unchanged). The sign-off wire capacitance rose from
73.6 to 79.2 pF. Locked cells are never resized by the repair, so a
database with less slack could need some cells freed.
