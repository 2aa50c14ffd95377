# Brickfielder-LAE

Brickfielder-LAE is the lookahead preanalysis engine of a broadcast video
encoder, one instance per 2160p60 channel. It reads half-resolution luma
over AXI4, estimates an inter cost (coarse search and refinement on 15 SAD
engines) and an intra cost (four predictions scored by Hadamard SATD) for
every 8x8 block, propagates dependency cost backward across an eight-frame
window through an on-chip accumulator band, and returns a QP offset map and
per-frame sums and bit budgets to rate control. It is one hard block, `lae`,
on ASAP7 at 800 MHz with ten SRAM macros, 65,649 standard cells from
synthesis and 1,275 spare cells in its base layers. The same RTL gives two
more products, the derivative `lae24` with 24 SAD engines and the speed
grade `lae1g`, the base's function closed at 1 GHz.

The last signed-off release is 1.8 at commit 9e882a6 (runs signoff-17 and
release-9). It mends four faults at the ports and in the constraints of
release 1.7: a 128th unanswered write burst that could end a pass early,
read data of one ID waiting behind another's at N = 24, accumulating
propagate passes over two cycles a block, and the scan lockup window that
no constraint held. All four products gave SIGNOFF PASS; nine goals of the
own scripts and `lae24`'s spare share of the specification are missed, as
the section Release 1.8 below lists. Since the release only tests and
documents changed, not the design or its layouts (section Since release
1.8). Run records are in [runs/](runs/), and the history of each release
is in [doc/release_notes.rst](doc/release_notes.rst).

![Placed layout](doc/images/lae_placed.png)

The placed base of run signoff-16 (`make picture`; the placed DEF of run
signoff-17 is the same byte for byte) has the coarse and
current memories on the west edge, the window memories either side of the
SAD array, which is fenced into the foot of its column (the shaded box)
with the window beat buffer above it, the band memories as two facing pairs
on the east side, and the staging memories and AXI logic in the south band.
The spare clusters are the short rows in the gaps of a 15 um grid.

## Products

| Sign-off run | Configuration | Design file | Clock `clk` | Kit | Command | Build folder |
|---|---|---|---|---|---|---|
| `lae-frozen`, `lae-eco` | `signoff/lae.toml` (`frozen.toml`, `eco.toml`) | `design.json` | 1.25 ns | as released, the ECO on the late kit update | `make signoff` | `build/flow/`, `build/eco/` |
| `lae24` | `signoff/lae24.toml` | `design_lae24.json` (`LAE_ENGINES` = 24) | 1.25 ns | updated | `make PRODUCT=lae24 signoff` | `build/lae24/` |
| `lae1g` | `signoff/lae1g.toml` | `design_lae1g.json` (`LAE_1GHZ`) | 1.0 ns | updated | `make PRODUCT=lae1g signoff` | `build/lae1g/` |

Each configuration has its locked limits beside it (`lae.limits.toml`,
`lae24.limits.toml`, `lae1g.limits.toml`). The two newer products pin their
outlines and have no ECO variant.

## Release 1.8 (runs signoff-17 and release-9, commit 9e882a6)

The figures are those of run signoff-17 (commit 4b73d23, the same RTL and
layouts), equal in run release-9, unless a row names another run. Rows
that this table does not give keep release 1.7's figures in the table
after it, which were not restated; the checks behind them passed in run
release-9.

| Target | Specification | Frozen | ECO | lae24 | lae1g |
|---|---|---|---|---|---|
| SIGNOFF verdict, release-9 (record signoff-17) | PASS | PASS, 29 checks (28) | PASS, 30 (29) | PASS, 29 (28) | PASS, 29 (28) |
| Write bursts unanswered (`make bench-write-limit`, run limit-1) | at most 127 | 127 (137 on release 1.7's RTL) | same RTL | 127 | 127 |
| `block_cycles` at `L` = 200, ID 0 / ID 1 / oldest first (`make bench-read-order`, run order-1) | `T`, no block inside a row waiting | 128.00, no wait | same RTL | 80.00, no wait (84.09 and 85.50 before) | 128.00, no wait |
| Same with latencies drawn from 10 to 200: oldest first (`make bench-read-order`); ID 0 / ID 1 / youngest first, two sets of five passes a run (`make bench-read-order-drawn`, run order-2) | no block inside a row waiting | none in 4; none in 24 | same RTL | none in 4; waits in 8 / 3 / 5 of 8 runs (54 / 80 / 35 cycles) | none in 4; none in 24 |
| Accumulating propagate 240 x 135 at `L` = 200 (`make bench-propagate-rate`, run accum-1) | at most 2.0 cycles a block | 1.94 (1.91 by difference; 2.21 before) | same RTL | 1.94 | 1.94 |
| Lockup latch to chain 15's first `clk` flop, shift, SS | 4 ns window: +1 ns / -1 ns with latencies | setup +1,048.7 ps, hold +821.7 ps | | +1,085.8 / +781.4 ps | +1,068.9 / +803.8 ps |
| Setup at SS, func / shift | 0 or better | +69.6 / +1,048.7 ps | +61.3 / +1,054.8 ps | +70.6 / +1,059.8 ps | +26.6 / +808.8 ps |
| Hold, both modes (worst, FF) | 0 or better | +11.1 ps | +11.0 ps | +10.3 ps | +10.0 ps |
| Setup at SS, func, frozen database | at least +50 ps | +69.6 ps | | | |
| Standard cells from synthesis | about 50,000 (ceiling 100,000) | 65,649 | | 72,379 | 68,132 |
| Starting utilization | the outline's (locked) | 59.16% | same | 58.73% | 59.23% |
| Spare cells | 1 to 2% of the standard-cell area | 1.08% | 1.08% | **0.999%** (143.25 of 14,336.85 um2; 1.001% in signoff-16) | 1.06% |
| Hold cells | at most 2,184, lae24 2,400 | **2,500** | **2,502** | **2,758** | **3,307** |
| Standard-cell leakage at TT | at most 84.8 uW, lae24 93, lae1g 150 | **87.5 uW** | **96.1 uW** | **96.6 uW** | 97.0 uW |
| Port registers from the mean arrival (own check within 30 ps) | within 5% of the period | 19.8 ps (own check passes) | 20.6 ps (passes) | **57.2 ps** (own check, SS; sign-off 61.4) | **35.2 ps** (own check; sign-off 34.8) |
| View SDC standing alone | within 2 ps of sign-off | pass | pass | **func TT 3.41 ps** | pass |
| Power of the workload | at most 42.5 mW (base) | 39.28 mW | 39.40 mW | 42.82 mW | 48.43 mW |
| Memories / standard cells at TT | at most 6.9 / 9.30 mW (base) | 4.862 / 8.414 mW | 4.868 / 8.528 mW | 6.333 / 10.489 mW | 5.568 / 10.363 mW |
| Clock groups at TT | at most 4.72 (base), 5.21 (lae24), 6.16 mW (lae1g) | 4.368 mW | 4.405 mW | 4.934 mW | 5.293 mW |
| Clock-pin slew | at most 60 ps; the frozen tree 58.5 ps | 51.2 ps | 53.0 ps | 43.1 ps | 44.9 ps |
| Static IR drop | at most 3% a rail | 0.69% | 0.69% | 0.77% | 0.86% |
| Coverage | 90% of lines and branches | 100%, 99.56% | same | 99.83%, 99.38% | 100%, 99.56% |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | same | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |

A bold figure misses its goal. Each miss stands in
[signoff/pending](signoff/pending), in run signoff-17 and in the release
notes with its traced cause (runs ends-1 and hold-7). In run release-9 the
base's own scripts after `eco-report-power` (the power test, spare and
clock-tree reports, `gate-use` and the three new tests) had not finished
when this README was written, and are not reported there; the spare
figures above are from `make report-spares` and `eco-report-spares` on the
same layouts, and `gate-use` and the three tests passed in CI (run ci-21).

## Targets and results (release 1.7)

The figures are those of run signoff-15 (release 1.7's RTL and layouts,
commit 10b3fa7), equal in run release-8, unless a row names another run.
A goal that differs from the base's is named with its product, and an
empty cell has no recorded figure. Every target is met except the
derivative's with drawn latencies.

| Target | Specification | Frozen | ECO | lae24 | lae1g |
|---|---|---|---|---|---|
| SIGNOFF verdict, release-8 | PASS | PASS, 29 checks | PASS, 30 | PASS, 29 | PASS, 29 |
| Own scripts, release-8 | pass | 22 of 22 (both databases) | | 15 of 15 | 17 of 17 |
| Clock groups at TT on the workload (release 1.7) | 15% under release 1.6: at most 4.72 mW (base), 5.21 (lae24), 6.16 (lae1g) | 3.826 mW (5.557 in 1.6, -31.1%) | 3.857 mW (5.597) | 4.400 mW (6.134, -28.3%) | 4.969 mW (7.251, -31.5%) |
| Estimate, `block_cycles` x `engines` | at most 1,920 | 128 x 15 = 1,920 (reads at 200 cycles) | same RTL | 80.00 x 24 = 1,920 (`engines` exactly 24) | 128 x 15 = 1,920 (reads at 250, exactly 15) |
| Estimate with read latencies drawn from 10 to 200 | lae24 at most 80.00 | 128.19 (reported) | same RTL | 79.80 (target's seed), missed for two of five seeds | |
| Estimate at N = 15 to 24 (run estimate-1) | `T = 8C + 32`, at most 1,920 / N | `T` exactly at N = 15, 16, 17, 18, 20, 24 (80.00 at 24) | same RTL | | |
| Propagate, cycles a block | at most 2.0 | 1.71 | same RTL | | 1.76 |
| Frame budget at 2160p60 (`frame_load_pct`) | at most 100% | 97.64% (row start-up 342) | same RTL | 63.15% (start-up 507, at most 550) | 97.94% of 800 MHz cycles, 78.35% at 1 GHz (at most 80%) |
| QP offset step (run round-1) | `-min(63, (strength * delta + 512) >> 10)` | in the RTL and the base, 55 edge blocks in `qp.case` | same RTL | | |
| Clock gating | every idle register and memory gated | 292 register gates (830 of 14,032 register bits behind none, clocked flop-cycles -43.9% against 1.6, run gate-1), a gate for each of the ten memories, memory clock pins at enabled cycles only | same | 318 gates, -40.0% | 292 gates, -44.5% |
| Memories' own power at TT | at most 6.9 mW (base) | 4.875 mW | 4.882 mW | 6.319 mW | 5.604 mW |
| Standard-cell power at TT | at most 9.30 mW (base) | 7.168 mW | 7.261 mW | 8.734 mW | 9.206 mW |
| Power of the workload | at most 42.5 mW (base) | 38.04 mW | 38.14 mW | 41.05 mW | 47.31 mW |
| Standard cells from synthesis | about 50,000 (ceiling 100,000) | 55,473 at N = 15 (N set by run size-1) | | 62,784 (62,603 in run size24-1) | 58,041 (first, 57,779 in run size1g-1) |
| Outline | 3:2 at 52% | 217.782 x 143.91 um, 51.95% at the start, fixed | same | 222.912 x 148.5 um, 52.05% | 217.836 x 144.99 um, 52.13% |
| Spare cells | 1 to 2% of the standard-cell area | 1.40% (143.25 um2) | 1.38% | 1.26% | 1.35% |
| Nearest spare of each kind | within 25 um of every standard cell | 22.60 um | 22.60 um | 21.76 um | 22.87 um |
| Setup at SS, func and shift | 0 or better | +72.4 ps, +1,088 ps | +54.3 ps, +1,078 ps | +70.1 ps, +964.7 ps | +31.5 ps, +788.3 ps |
| Hold at SS, TT and FF, both modes | 0 or better | +12.1 ps (FF) | +12.1 ps (FF) | +12.2 ps (FF) | +12.0 ps (FF) |
| Setup at SS, func, frozen database | at least +50 ps (guard for a kit update) | +72.4 ps | | | |
| Clock-pin slew at TT | at most 60 ps; the frozen tree at most 58.5 ps (R51) | 40.4 ps | 41.4 ps | 41.7 ps | 41.2 ps |
| Port registers from the mean arrival (own check within 30 ps) | within 5% of the period (62.5 ps at 1.25 ns) | 22.6 ps (own check 23.2 ps) | 22.3 ps (23.2) | 21.2 ps (20.4) | 24.4 ps (22.8) |
| Insertion delay of `clk` (mean) | reported | 237.5 / 176.3 / 142.0 ps at SS / TT / FF | 243.5 / 180.7 / 145.3 ps | 249.2 / 185.1 / 149.5 ps | 244.3 / 180.7 / 145.8 ps |
| SLVT share | at most 35% of cells | 0.76% of 62,973 | 1.41% of 64,997 | 0.80% of 70,809 | 1.89% of 66,913 |
| Static IR drop | at most 3% a rail | 0.69% (4.85 mV) | 0.69% | 0.76% (5.35 mV) | 0.86% (5.99 mV) |
| Hold cells | at most 2,184 (half of release 1.1's), lae24 2,400 | 1,911 | 1,957 | 2,242 | 2,054 |
| Standard-cell leakage at TT | 30% below release 1.1 (121.1 uW), lae24 93 uW, lae1g 150 uW | 64.8 uW (-46.5%) | 71.7 uW (-40.8%) | 72.1 uW | 76.9 uW |
| Banned instances | 0 after the ECO and on the updated kit | 1,278 before | 0 | 0 | 0 |
| Frozen instances left in place | at least 90% | | 97.99% of 62,983 | | |
| DRC and LVS | no marker beyond a stock block's | pass | pass | pass | pass |
| Routing layers | signals M1 to M7, power M8 and M9 | pass | pass | pass | pass |
| M7 reservation | one in three tracks free | open in both LEFs | | open | open |
| Pin order | equal in every database | 933 pins | equal | 933, base's order | 933, base's order |
| View SDC standing alone | within 2 ps of sign-off at SS, TT, FF in both modes | 6 of 6 | 6 of 6 | pass | pass |
| Scan | 16 chains within 10% | 867 to 868 flops | same | | |
| Scan shift through every chain | pass | 16 chains, 13,881 flops | pass | 16 chains, 15,035 flops | 16 chains, 13,882 flops |
| No unknown control output after reset | pass | pass | same RTL | pass | pass |
| Equivalence | proved | placed netlist against the RTL; the RTL against release 1.6's at every register (`make gate-proof`) | ECO netlist | placed netlist; gate proof | placed netlist, changed modules; gate proof |
| Coverage | 90% of lines and branches | 100% of lines, 99.72% of branches | same | 99.83%, 99.53% | 100%, 99.72% |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | same | 28 of 30, 18 of 20 | 29 of 30, 18 of 20 |

Power is at TT on each product's own workload. The workload's power
includes the limits' fixed memory power for the drop analysis (26.0 mW,
and 32.5 mW scaled to 1 GHz for `lae1g`). The specification sets no power
goal in mW for the derivative. The sign-off command holds clock-pin slew to
60 ps at TT, because the SDC sets no slew limit on clock paths. The base's
table with the check behind each figure is in the release notes.

Power by group at TT on each product's workload, mW, release 1.7 (run
signoff-15) against release 1.6 (run release-7), and energy a block (the
block's own power times 160 ns in the base, 100 ns in `lae24`, 128 ns in
`lae1g`):

| Group | Frozen | ECO | lae24 | lae1g |
|---|---|---|---|---|
| Memories | 4.875 (4.871) | 4.882 (4.877) | 6.319 (6.321) | 5.604 (5.596) |
| Register clock pins | 1.862 (3.270) | 1.863 (3.272) | 2.141 (3.527) | 2.306 (4.055) |
| Clock buffers | 1.570 (1.904) | 1.595 (1.938) | 1.743 (2.139) | 2.181 (2.788) |
| Clock gates | 0.367 (0.352) | 0.371 (0.357) | 0.479 (0.430) | 0.449 (0.374) |
| Memory gates and their buffers | 0.027 (0.030) | 0.028 (0.030) | 0.037 (0.038) | 0.035 (0.034) |
| Clock groups | 3.826 (5.557) | 3.857 (5.597) | 4.400 (6.134) | 4.969 (7.251) |
| Registers' data | 0.974 (0.968) | 0.973 (0.967) | 1.271 (1.251) | 1.224 (1.218) |
| Combinational | 2.356 (2.342) | 2.417 (2.389) | 3.048 (3.007) | 2.993 (2.967) |
| Hold cells | 0.013 (0.020) | 0.014 (0.020) | 0.014 (0.014) | 0.020 (0.010) |
| Standard cells | 7.168 (8.885) | 7.261 (8.972) | 8.734 (10.406) | 9.206 (11.446) |
| All, the block's own | 12.044 (13.756) | 12.143 (13.849) | 15.053 (16.727) | 14.810 (17.042) |
| Energy a block | 1.93 nJ (2.20) | 1.94 nJ (2.22) | 1.51 nJ (1.67) | 1.90 nJ (2.18) |

## Status

Closed at release 1.8 (runs limit-1, order-1, accum-1, lockup-1,
signoff-17, release-9): the write limit of 127 unanswered bursts holds in
every product; at N = 24 no block inside a row waits at `L` = 200 with ID
0's, ID 1's or the oldest due beat first, or with drawn latencies oldest
first; the accumulating propagate pass takes 1.94 cycles a block; the
shift constraints hold the 4 ns lockup window with about 1 ns to spare;
`lae-frozen`, `lae-eco`, `lae24` and `lae1g` gave SIGNOFF PASS, the base's
electrical miss of run signoff-16 (`scan_out[14]`'s net slew) mended by
design rule repair on the routes. The documents bound the status handshake
and state the propagate and QP rates by row width (run rates-1).

Since release 1.8 (commits 39d429b, 2467aec, 6676e54 and 548de68 and the
documents after them; the RTL, constraints and layouts are release 1.8's;
CI passed at 39e9f8d, run ci-25):

- `make bench-read-order-drawn` runs two sets of five estimate passes a run
  under ID 0 first, ID 1 first and the youngest due beat first with drawn
  latencies, seeds 1 to 8, and reports the cycles in which the port left a
  beat untaken (run order-2). It fails at N = 24 and stays outside CI; the
  cause and what a mend would take are in the open item on read data below.
- The specification's Throughput gives the sustained propagate and QP rates
  by row width from passes of 14 and 135 rows (`make bench-rate-widths`,
  run rates-2) and no longer states the values ring's figure as a floor,
  which the design beats (QP 1.93 cycles a block at 20 blocks a row against
  2.00).
- `make bench-read-widths` runs an estimate pass of four rows at every
  width from 1 to 240 blocks under six orders between IDs at `L` = 200 and
  10, and `make bench-rate-widths RATE_DRAWS=...` draws the rate passes'
  records anew (run widths-1, figures only, outside CI). The specification's
  Throughput now says in which rows `T` holds at each engine count and how
  far the propagate rates move over draws (up to 0.06 cycles a block).
- The RTL-form proofs' solver scripts stop at 570 s instead of 120 s
  (548de68): the speed grade's mutant proof ran out of the old limit in CI
  run ci-24 and takes about 118 s even alone.

Open at release 1.8:

- `lae24`'s spare share is 0.999% of the standard-cell area against the
  specification's 1 to 2%: the routes' design rule repair added 28 um2 of
  cells to a layout at 1.001%.
- Port registers off the mean arrival beyond the own check's 30 ps:
  57.2 ps in `lae24` and 35.2 ps in `lae1g`, each a scan chain end in the
  SAD array. Scan reorder's `end_window` clears the check in all three
  products but cost `lae1g` its setup margin in one trial build, and is off
  (run ends-1).
- Hold cells over their goals: 2,500 in the frozen base (761 on the read
  data, whose slot registers the window buffer draws 77 um from their
  pins), 2,758 in `lae24` and 3,307 in `lae1g` (1,143 on memory inputs,
  whose tree level no longer leads the registers). Two trials were not
  adopted (run hold-7).
- Standard-cell leakage at TT over its goals: 87.5 uW in the frozen base
  and 96.1 uW in its ECO (84.8) and 96.6 uW in `lae24` (93), with the added
  flops at the first threshold.
- `lae24`'s view SDC reads the frozen func TT setup 3.41 ps from
  sign-off's (bound 2 ps). The worst path at TT runs from the input port
  `m_axi_rvalid` to `u_fetch.reads_out[7]`, so the difference lies in the
  view's input budget; not traced further.
- Read data of one ID can wait behind beats of the other that the block
  cannot take yet: in the estimate pass neither the window unit nor the
  current unit reserves room for the beats it requests. The current unit
  holds its beats in the two read data slots while it writes a row, and
  the window beat buffer (22 entries, a measured size, not a bound) fills.
  At N = 24 with drawn latencies under ID 0 first, ID 1 first and the
  youngest due beat first, blocks inside rows wait in 8, 3 and 5 of 8 runs
  (`make PRODUCT=lae24 bench-read-order-drawn`, outside CI). Reserved room
  for every beat in flight removes it, but needs 128 window and 48 current
  beats at N = 24, about 14,400 um2 more cells, which with the present
  cells and memories exceed the derivative's whole outline, so it needs a
  larger outline, a memory for the room or a window memory written while
  the refinement reads it (run order-2, R58, R59). At fixed latencies too
  (run widths-1): at N = 24 rows whose width is not a multiple of 16 blocks
  wait, up to 78 cycles a row at `L` = 200 (ID 1 first, 12 blocks) and 114
  at 10 (ID 0 first, 6 blocks), while rows a multiple of 16 blocks wide,
  240 among them, keep `T`; at N = 17
  block 3 of a pass's first row waits up to 8 cycles; N = 15, 16, 18 and
  20 wait nowhere. With ID 0 first at a latency of 10, block 1 of a pass's
  first row waits 127 cycles (R60).
- The window beat buffer and the existing-value register fill the locked
  outlines to 59.2% (58.7% in `lae24`), with the SAD array fenced into the
  foot of its column (run floor-1); power and leakage rose with them.
- The accumulating 160-block pair reaches 1.98 cycles a block on two of
  five seeds (run accum-1).
- The memory gate proof takes the window buffer's head word as free data.
  The status handshake bounds of the interface are derived, not tested. A
  spread of `block_cycles` with the arrays' placement was not reproduced
  (run placement-1). Data mutant 28 (the existing read's valid reset) is
  argued equivalent, with no test, and data mutant 20 (the record writer's
  `drain_state[0]`) is not analysed.
- The gate proof of release 1.7 holds at a3193c7 and is no longer run.

Closed at release 1.7: release-8 gave SIGNOFF PASS for `lae-frozen`, `lae-eco`, `lae24`
and `lae1g` under the release bars, with every own script passing, and
release 1.7's clock-power goals are met in every product (clock groups
-31.1%, -28.3% and -31.5% at TT, run signoff-15). The base's own
port-register check, open at 29.5 of 30 ps since release 1.4, now passes
at 23.2 ps. The design review findings and the run that covers each are
in [doc/design_review.rst](doc/design_review.rst).

Open at release 1.7 (runs gate-1 and signoff-15):

- Memory leads are still chosen on the placement estimate. A second
  choice on the routes (R38) was tried in three forms; hanging a memory
  gate on a higher net after the tree is built delays the registers below
  it (the derivative's register spread at FF 34.8 to 50.5 ps), and the
  derivative's and the speed grade's hold cells went over their goals
  (2,792 of 2,400 and 2,284 of 2,184), while the base's memory-input hold
  cells fell from 150 to 97. The choice stays in the flow, off.
- The gated RTL raised the memory-input hold cells in `lae24` (37 to 469,
  on the band memories) and `lae1g` (376 to 574; staging memories 21 ps
  after the register mean at FF), and the total hold cells to 2,242 and
  2,054, within their goals; the cause was not traced. The base's fell
  from 150 to 124.
- Five register groups (205 bits, about 160 fJ a cycle) stay behind no gate,
  because their gated form equals the released one only from reset, which
  the gate proof does not assume.
- The gate proof holds from any state that the two forms share, with
  `scan_en` at 0 and the RTL's x read as 0, and needs commit 4adff23 in the
  clone's history (it fails without it).
- New mutant survivors in this draw: data mutant 20 (the record writer's
  `drain_state[0]` inverted, all products; not analysed) and control
  mutant 108 (the reset term of `u_sad.u_intra.u_cost_gate`'s enable
  inverted, which opens the gate in every cycle outside reset; argued from
  the RTL to change nothing that the SAD unit samples, run signoff-15);
  neither has a test or a proof.
- The derivative's synthesis came out 14.6 um2 larger against the ledger's
  -26.7 um2 (not traced).
- The base's `pclk` insertion delay rose from 64.9 to 126.1 ps at SS: the
  tree builder gave its 120 registers 16 buffers on up to five levels (8
  before); their spread is 7.4 ps and the chip's tree must meet the new
  figure (integration notes, Clock insertion). Not traced.

Open since earlier releases (in full in the release notes, Status at
release 1.6):

- Base memory clocks lead the register mean by 10 to 31 ps at FF, chosen
  on the placement estimate; sign-off's clock skew is 43.5 ps (52.8 at
  release 1.6; no limit applies).
- The view SDC check passes within 2 ps only with sign-off's Liberty
  copies in mode shift, because sign-off times the clock gates from them.
- `pclk`'s tree is uneven since release 1.3 (run trace-1), with capture
  registers up to 7 ps late.
- Spare flops are off the scan chains, so 7,950 stuck-at faults (about
  1.5%) are untestable (R36). AO22 replaces the banned AOI22 (R37).
- A change on metal layers is signed off only once `design.json`'s RTL and
  cases hold it, and only its failure on reach is tested.
- The rtl check leaves 437 of 43,120 compare points (439 on the ECO) on
  products and wide sums to random cycles (runs equiv-1, signoff-8).
- Control mutant `select_valid` stuck at 1 (105 in earlier draws, 102 in
  release 1.7's) survives in every product, argued in run mutants-1 to
  change nothing at the ports.
- Row start-up at a latency of 200 is 342 cycles at N = 15 and 507 at
  N = 20 and 24, because a row's last block reads the next row's window.
- The threshold floor of 65 ps lost 18.1 ps to the kit update (+72.4 to
  +54.3 ps at release 1.7), and the ECO can only add buffers and size new
  cells.
- Lanes past a row's end enable the staging memories (104 and 164 enables)
  with strobes off, because removing them changes unstrobed AXI bytes.
- The interconnect must discard responses from before a core reset
  (interface, Reset at the ports), and no test sends one.
- Scan chain 15 crosses from `pclk` to `clk` through a lockup latch, so
  the tester must keep the rising edges within 4 ns.
- The DRC deck runs on 66 of 330 windows, and the memories have one
  typical view.
- The former 6x2 and 24x2 case fails at N = 20 (96.92) and 24 (80.47),
  because it counts a short row's earlier start (run estimate-1).
- `lae24` takes 89.59 cycles a block at a latency of 250, and with drawn
  latencies its `block_cycles` moves with the passes' starts (79.44 to
  80.16 over five seeds at release 1.8; 80.00 at 10 and 200).
- `lae24`'s floorplan check sees the array's registers only, because
  synthesis drops the unit names of combinational cells.
- `lae1g`'s staging memories and band memory 2 are clocked 3.0 to 21.0 ps
  after the register mean at FF to keep their setup (run signoff-15).
- In `lae1g` 27 of 256 band write-data pins kept a delay cell, and the loop
  +69.3 ps, at release 1.6 (run route1g-1; not measured again).
- Data mutant `pair_part` (29 of 30) times out in the sign-off proof where
  it is drawn (`lae1g` at 1.6, `lae24` at 1.7) and is proved equivalent in
  both forms of the walk by `make PRODUCT=lae1g mutant-equivalence`.
- `lae1g`'s RTL-form proof keeps `lae_fetch`'s submodules in the base's
  form, and proves the drain page from a reset cycle only.
- Synthesis at 1.0 ns misses by 133 ps on the reset synchronizer's fanout,
  which layout buffers, and came out 119 um2 under the plan's range.
- `lae1g`'s shift crossings into scan data pins read 17.5 ps more slack
  with the kit's Liberty than with sign-off's copies.
- A minimum core reset shows in STATUS bit 1 for two `pclk` cycles only,
  so 3-cycle APB reads can miss it. STATUS bit 2 and PASS_COUNT record it.

## Building and testing

Required: the machine's `signoff` command, the synthesis, layout,
simulation and equivalence tools of [tools/README.rst](tools/README.rst),
OpenROAD, OpenSTA, KLayout's Python module, Verilator, Yosys, SymbiYosys
with z3 and Yices, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. `build/` may be a link to a cache folder, and everything
in it is rebuilt from the committed files.

The test command is `.ci/run`, which runs `make ci`, `make PRODUCT=lae24
ci` and `make PRODUCT=lae1g ci` side by side. Each checks its cases, runs
`signoff run --only lock,design,bench` on the RTL (with `coverage,mutants`
for the base), takes the flow through detailed placement with its checks,
proves the placed netlist equal to the RTL and runs `signoff run --early`.
The base and the speed grade add the tests of the table below, each with
its failure case, and every product runs the write limit, read order and
propagate rate tests.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route-global`, `route`, `final` | the flow stages in `build/flow/` |
| `make signoff`, `views`, `early`, `picture` | sign-off, the hand-off views in `build/views/frozen/` and `eco/` (`VIEW_DATABASES` adds `metal`), early sign-off, the picture |
| `make eco-kit`, `eco-kit-check`, `eco` | the late kit update in `build/eco/kit/`, its check, the ECO |
| `make metal-synth`, `metal-patch`, `metal-eco`, `metal-equivalence`, `metal-patch-test` | a change on metal layers (`METAL_CHANGE`, `METAL_SCOPE`), and a test that derives release 1.2's QP step (`metal/tests/qp_truncate.patch`) and fails it with a reach of 1 um |
| `make scan-shift`, `fourstate`, `check-targets`, `check-abstract`, `check-floorplan`, `check-pin-order`, `check-view-sdc`, `eco-banned-check`, `eco-moved-check`, `PRODUCT=lae24 banned-check` | the own scripts, each with a `-fault` or `-test` target |
| `make report-hold-buffers`, `report-hold-shift`, `report-power`, `report-spares`, `memory-use` | hold cells, power, spares and memory enables, with `eco-` forms and `-test` or `-fault` targets |
| `make gate-use`, `report-clock-tree`, `gate-proof` | each register gate's enabled cycles against its registers' loads on the workload, the routed tree by level with slew, insertion delay, memory leads and power by part (`eco-` form), and release 1.7's RTL against release 1.6's at every register (holds at a3193c7 only); each with a `-fault` target |
| `make bench-write-limit`, `bench-read-order`, `bench-propagate-rate`, `bench-read-order-drawn`, `bench-rate-widths`, `bench-read-widths` | write responses held 40,000 cycles (at most 127 unanswered), estimate passes under ID 0 first, ID 1 first, oldest first and drawn latencies (no block inside a row waiting), the accumulating 240 x 135 pass (at most 2.0 cycles a block), each with a `-fault` target; ID 0 first, ID 1 first and youngest first with drawn latencies over five passes (fails at N = 24); the rates by row width (`RATE_DRAWS` for other draws); the waits inside rows at every width from 1 to 240 under six orders at `L` = 200 and 10 (figures only; `READ_WIDTHS_ENGINES` for N = 16 to 20) |
| `make equivalence`, `gate-enable-proof`, `PRODUCT=lae1g rtl-forms-check`, `mutant-equivalence`, `constraints-check` | the placed netlist against the RTL, the memory gates, and the speed grade's RTL forms, mutant and constraints, all but the first with a `-fault` target (`gate-enable-fault`) |
| `make bench`, `bench-param`, `bench-verilator`, `bench-random`, `bench-netlist`, `bench-param-all`, `bench-param-latency`, `bench-param-narrow`, `bench-workload-latencies`, `bench-reset-ahead`, `bench-reset-status` | the testbench runs, including a netlist (`NETLIST_BENCH`, `NETLIST_CASES`), N = 15, 16, 17, 18, 20 and 24, latencies drawn from 10 to 200, and STATUS during a reset of 8 `clk` cycles and 2 `pclk` periods at 1 GHz, with `-fault` targets |

## Releases

| Release | Commit | Runs | Products |
|---|---|---|---|
| 1.8 | 9e882a6 | release-9, record signoff-17 at 4b73d23 | `lae-frozen`, `lae-eco`, `lae24`, `lae1g` |
| 1.7 | a3193c7 | release-8, record signoff-15 at 10b3fa7 | `lae-frozen`, `lae-eco`, `lae24`, `lae1g` |
| 1.6 | 4adff23 | release-7, record signoff-14 at c55ec7c | `lae-frozen`, `lae-eco`, `lae24`, `lae1g` |
| 1.5 | cec1b1b | release-6, record signoff-13 at ea22374 | `lae-frozen`, `lae-eco`, `lae24` |
| 1.4 | 8e9e61c | release-5, record signoff-12 at c7dcc98 | `lae-frozen`, `lae-eco` |
| 1.3 | b5c1511 | release-4 | frozen, ECO and metal variants |
| 1.2 | 54cb824 | release-3 | frozen and ECO |
| 1.1 | 090ce43 | release-2 | frozen and ECO |
| 1.0 | f5c04e0 | release-1 | frozen and ECO |

Each release is described in [doc/release_notes.rst](doc/release_notes.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, generated cases (`tests/cases/lae24/` for N = 24), bench runs and failure tests |
| `model/` | reference model and case generator |
| `constraints/` | SDC for modes `func` and `shift`, and `lae1g/` at 1.0 ns |
| `flow/`, `scripts/` | layout scripts and settings (`updated_kit.tcl`, `lae24.tcl`, `lae1g.tcl`), views and own layout checks |
| `eco/`, `metal/` | the late kit update and ECO, and the change on metal layers |
| `tools/` | tool-specific scripts and command lines |
| `signoff/` | sign-off configurations, the specification's limits of each product and the pending list |
| `doc/` | specification, interface, unit interfaces, integration notes, design review, release notes |
| `runs/` | run table, run records and sign-off report excerpts |
