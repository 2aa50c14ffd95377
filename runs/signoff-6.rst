Run signoff-6: re-closure of the frozen database, and the ECO
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 4449380
rebuilt the frozen database from the RTL, ran the ECO of the late kit
update on it, wrote the views of both, and ran the sign-off command on both
variants and every own script on both. The figures are recorded in
runs/signoff.csv (rows ``lae-frozen`` and ``lae-eco``).

::

  SIGNOFF PASS lae-frozen: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lae-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  PASS  scan-shift  fourstate  check-targets  check-abstract  check-floorplan  check-pin-order
  PASS  eco-scan-shift  eco-check-targets  eco-equivalence  eco-banned-check  eco-moved-check

The lock check has no reference in a clone outside the project's own
checkout and passes there (2 of 2). The flow took about 5 minutes, the ECO
2, the views 2, and the two sign-off runs 25 and 20 minutes.

Two earlier runs on the same RTL found faults. In signoff-frozen1 the goals
failed on the outline::

  fail die_area_um2/max: 31349 (at most 31342)
  fail die_width_um/min: 217.03 (at least 217.78)
  fail die_height_um/max: 144.45 (at most 143.92)

The floorplan still derived the outline from the netlist, and the 5 um2 of
the fetch change moved the best row count. The outline now comes from the
settings (commit 6ba144c). The mutant draw of the changed RTL took mutant
29, the split of a two-beat surround row at a 4 KB page stuck off on one
term, and it survived. A current frame whose rows start in the last beat of
a page was added to the edges case (commit 27d0170), and a copy of the RTL
with the split stuck off fails the functional run on "read burst at
2000000fe0 of 2 beats crosses a 4 KB boundary". The mutant itself still
survives, because it removes ``!pair_part`` from ``split`` only: in the
second part of a split row the address has moved to the next beat, whose
bits 11:5 are 0, so the page term is false and ``split`` is 0 either way.
It is equivalent, and no test can catch it. Mutant 105 stays as argued in
run mutants-1.

=================================  =====================  =====================  =====================
Figure                             signoff-5              signoff-6              signoff-6 ECO
=================================  =====================  =====================  =====================
synthesized cells                  55,572                 55,573                 55,573
placed cells (sign-off)            70,052                 64,126                 65,428
setup at SS, func / shift (ps)     +47.6 / +1,081         +37.4 / +1,068         +24.5 / +1,072
setup at TT / FF, func (ps)        +320.1 / +449.1        +318.4 / +449.4        +314.7 / +444.9
hold at SS / TT / FF (ps)          +25.3 / +18.6 / +11.5  +34.7 / +20.3 / +12.7  +33.0 / +20.4 / +12.7
clock skew, clock-pin slew at TT   42.2, 42.4 ps          34.7, 39.4 ps          35.5, 39.9 ps
port registers from the mean       20.6 ps                17.5 ps                18.0 ps
wire capacitance at SS             74.8 pF                73.6 pF                79.2 pF
static IR drop                     1.45%                  1.45% (10.2 mV)        1.45% (10.2 mV)
power of the workload              58.8 mW                58.4 mW                58.5 mW
final utilization                  59.6%                  58.3%                  58.5%
DRC violations, router violations  0, 0                   0, 0                   0, 0
mutants, control mutants           30/30, 19/20           29/30, 19/20           29/30, 19/20
rtl points on random cycles        1,148                  432                    438
``frame_load_pct``                 (none)                 97.64                  97.64
=================================  =====================  =====================  =====================

Not checked: the DRC deck ran on 66 of the die's 330 windows. Timing and
power through the memories rest on their one typical view and are
estimates.

Run release-1 repeated the whole of ``make signoff`` with
``SIGNOFF_FLAGS=--release`` on a clean clone of commit f5c04e0, inside the
project's folder so that the lock check compared the limits::

  SIGNOFF PASS lae-frozen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lae-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own script passed on both databases. The record check compared every
figure with runs/signoff.csv and passed, so its figures are those above.
Release 1.0 is stated at commit f5c04e0.
