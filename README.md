# Brickfielder-LAE

Brickfielder-LAE is the lookahead preanalysis engine of a broadcast video
encoder, one instance per 2160p60 channel. It reads half-resolution luma
over AXI4, estimates an inter cost (coarse search and refinement on 15 SAD
engines) and an intra cost (four predictions scored by Hadamard SATD) for
every 8x8 block, propagates dependency cost backward across an eight-frame
window through an on-chip accumulator band, and returns a QP offset map and
per-frame sums and bit budgets to rate control. It is one hard block, `lae`,
on ASAP7 at 800 MHz with ten SRAM macros, 55,774 standard cells from
synthesis and 1,275 spare cells in its base layers. A second product, the
derivative `lae24`, is the same RTL with 24 SAD engines, built on the late
kit update, with 62,603 standard cells from synthesis. A third, the speed
grade `lae1g`, is the base's function closed at 1 GHz on the late kit
update, with 57,941 standard cells from synthesis.

![Placed layout](doc/images/lae_placed.png)

The picture shows the placed design of run signoff-12 (equal to
release-5's): the coarse and current memories on the west edge, the window
memories on either side of the SAD array, the four band memories as two
facing pairs on the east side, and the staging memories and the AXI port
logic in the south band. The spare clusters are the short rows left
standing in the gaps of a 15 um grid.

## Status

**Release 1.6 is at commit 4adff23.** It holds three products: the base
`lae` of releases 1.4 and 1.5 (15 engines, variants `frozen` and `eco`)
and the 24-engine derivative `lae24` of release 1.5, both unchanged in
function and layout, and the new 1 GHz speed grade `lae1g`, the base's
function at N = 15 closed with `clk` at 1.0 ns at SS on the updated kit.
From one clean clone, run signoff-14 (`make signoff`, `make PRODUCT=lae24
signoff` and `make PRODUCT=lae1g signoff` side by side with
`SIGNOFF_FLAGS=--record`, commit c55ec7c) and then run release-7 (the same
three with `SIGNOFF_FLAGS=--release` at commit 4adff23, which adds the
recorded figures, reusing the built layouts) gave SIGNOFF PASS for
`lae-frozen`, `lae-eco`, `lae24` and `lae1g`, with every own script
passing (18 of the base, 12 of the derivative, 14 of the speed grade).
Run release-7 took 73 minutes for the base, 50 for the derivative and
49 for the speed grade, side by side on the machine's 15 cores. The base's and the derivative's final layouts are byte-equal to
those of release 1.5 and their recorded figures unchanged (utilization at
the start 52.03% and 52.00% on their fixed outlines), so their tables
below stand for release 1.6.

The speed grade is the base's RTL with the define `LAE_1GHZ`, set in its
design file `design_lae1g.json` with `clk` at 1.0 ns and the workload at a
read latency of 250 cycles (the DRAM's 250 ns), its sign-off
configuration `signoff/lae1g.toml` with the locked `lae1g.limits.toml`,
its constraints in `constraints/lae1g/` (the base's with `clk` and the
crossings' bound at 1.0 ns, written by `make constraints-lae1g`) and its
build in `build/lae1g/` (`make PRODUCT=lae1g ...`). It is built on the
updated kit from its first synthesis, with no ECO variant. Its outline,
217.836 by 144.99 um, comes from its first synthesis at 1.0 ns (run
size1g-1, 57,779 cells and 8,680.7 um2 at 52.006%), with the base's
floorplan re-derived on it and the base's pin sides and order.

The band accumulate, which misses by 124.6 to 171.4 ps at 1.0 ns on the
base's routed database (run loop-1: a ripple add of 14 full adders and a
hold cell at the memory's write-data pin), keeps one cycle: the 1.0 ns
synthesis builds its add for speed, and the routing stage now takes the
band memories' hold on the short branches ahead of the accumulate's mux
(the forwarding word and the write register's read, forward and lane
bits), so that 27 of the 256 write-data pins carry a delay cell instead of
125; the loop keeps +69.3 ps at SS (run route1g-1). At placement the speed
grade failed in four classes, each a carry chain built as a ripple; each
was fixed in the RTL behind `LAE_1GHZ` without a stage (run place1g-1).
Every change stands behind the define, because none was needed by the
base or the derivative, whose netlists stay bit for bit those of release
1.5. Each changed module is proved equal to the base's form (`make
PRODUCT=lae1g rtl-forms-check`).

![Placed layout of the speed grade](doc/images/lae1g_placed.png)

The picture shows the speed grade's placed design of run signoff-14: the
base's arrangement on its own outline, with the macros and pins on the same
edges.

### The speed grade against the base

Run release-6 (the base, frozen database, whose figures equal release-5's)
against the speed grade in run signoff-14 (equal in release-7). Power is at
TT on each product's own workload run, by the own power report, without
the limits' fixed memory power for the drop analysis (26.0 mW for the base,
32.5 mW scaled to 1 GHz for the speed grade). Energy a block is that power
times the block time (`block_cycles` x the period). Leads are each
memory's clock arrival minus the register mean at FF on the routed stage's
report; a positive figure is a memory clocked after the mean.

| Figure | lae (release-6) | lae1g (signoff-14) |
|---|---|---|
| Clock `clk`, read latency of the workload | 1.25 ns, 200 cycles | 1.0 ns, 250 cycles |
| Engines, `block_cycles`, propagate a block | 15, 128.00, 1.71 | 15, 128.00, 1.76 |
| Row start-up, frame load at 2160p60 | 342 cycles, 97.64% | 392 cycles, 97.94% of 800 MHz cycles, 78.35% at 1 GHz |
| Cells and area from synthesis | 55,774, 8,563.2 um2 | 57,941, 8,777.9 um2 (first synthesis 57,779, 8,680.7) |
| Placed cells, cell area | 63,191, 10,266.2 um2 | 66,271, 10,585.6 um2 |
| Outline | 217.782 x 143.91 um (31,341.0 um2) | 217.836 x 144.99 um (31,584.0 um2) |
| Utilization at the start, final (without spares) | 52.03%, 57.86% (57.41%) | 52.31%, 58.43% (57.98%) |
| Setup SS / TT / FF, func | +73.7 / +326.2 / +415.9 ps | +29.0 / +183.0 / +240.0 ps |
| Setup SS / TT / FF, shift | +1,080 / +1,136 / +1,166 ps | +786.5 / +860.4 / +902.0 ps (crossings bounded by 1.0 ns) |
| Hold SS / TT / FF, both modes | +33.4 / +20.1 / +12.0 ps | +32.5 / +19.2 / +11.9 ps |
| Band accumulate at SS, 1.0 ns | -171.4 ps (run loop-1) | +69.3 ps (run route1g-1) |
| Placed worst, staging memory 1 write data | | -38.8 ps before the RTL fixes, +62.3 ps after |
| Placed worst, fetch address walk, QP budget, drain page | | -38.7, -16.7, -7.1 ps before; +84.4, over +96.7, over +96.7 ps after |
| Placed worst of all, SS, ideal clocks | | -38.8 ps (11 ends) before, +9.7 ps after |
| Hold cells | 1,803 | 1,647 (goal 2,184), 270 of them on the band's short branches |
| Hold cells: memory inputs / input ports / scan inputs | 150 / 318 / 28 | 376 / 87 / 30 |
| Hold cells: registers across a gate / across leaves | 566 / 242 | 402 / 175 |
| Hold cells: scan across a gate / across leaves / one leaf | 117 / 378 / 4 | 129 / 380 / 68 |
| Standard-cell leakage at TT | 62.4 uW (goal 84.8) | 67.8 uW (goal 150) |
| SLVT share | 0.73% of 63,191 | 1.03% of 66,271 |
| Threshold floor at SS | 65 ps (carries the ECO) | 25 ps (no ECO) |
| Spares: clusters, cells, area, share, worst reach | 75, 1,275, 143.25 um2, 1.40%, 22.14 um | 75, 1,275, 143.25 um2, 1.35%, 23.14 um |
| Memory clock leads at FF: stage 0, 1 | -18.5, -19.3 ps | +0.2, +17.6 ps |
| Memory clock leads at FF: band 0 to 3 | -7.7, -8.0, -2.2, -1.7 ps | -30.2, -3.0, +1.7, +4.0 ps |
| Memory clock leads at FF: coarse, current, window 0, 1 | -32.6, -19.9, -21.0, -24.6 ps | -24.1, -19.9, -28.1, -23.9 ps |
| Clock skew, clock-pin slew at TT, port skew (sign-off) | 52.8, 41.1, 31.9 ps | 35.5, 43.2, 19.9 ps |
| Static IR drop | 0.69% (4.85 mV) | 0.86% (5.99 mV) |
| Power: memories' own / clock tree / registers | 4.871 / 5.557 / 0.968 mW | 5.596 / 7.251 / 1.218 mW |
| Power: combinational / hold cells / standard cells | 2.342 / 0.020 / 8.885 mW | 2.967 / 0.010 / 11.446 mW |
| Power of the workload (with the limits' fixed memory power) | 13.756 mW (39.76) | 17.042 mW (49.54) |
| Energy a block | 2.20 nJ (13.756 mW x 160 ns) | 2.18 nJ (17.042 mW x 128 ns) |

The speed grade meets every goal of its own: SIGNOFF PASS under its
locked limits, zero banned instances, SLVT at most 35% (1.03%), hold cells
at most 2,184 (1,647), standard-cell leakage at most 150 uW (67.8),
`block_cycles` x `engines` = 1,920 with `engines` exactly 15, the
propagate pass at most 2.0 cycles a block at a latency of 250 (1.76) and
the frame load at 1 GHz at most 80% (78.35%). The same cycles at 1 GHz
cost 24% more power but take 20% less time, so a block costs about the
same energy.

### Release 1.5

**Release 1.5 is at commit cec1b1b** (README stating it: 86fe50c). It holds two products: the base
`lae` of release 1.4 (15 engines, variants `frozen` and `eco`), unchanged
in function and layout, and the 24-engine derivative `lae24`, a new
tape-out on the updated kit. From one clean clone, run signoff-13 (`make
signoff` and `make PRODUCT=lae24 signoff` side by side with
`SIGNOFF_FLAGS=--record`, commit ea22374) and then run release-6 (the same
two with `SIGNOFF_FLAGS=--release` at commit cec1b1b, which adds the
recorded figures and documents, reusing the built layouts) gave SIGNOFF PASS for `lae-frozen`, `lae-eco` and
`lae24`, with every own script passing (18 of the base, 12 of the derivative; run release-6 took 57 minutes for the base and 38 for the derivative).

The derivative is the same RTL with `ENGINES` = 24, set by the define
`LAE_ENGINES` in its design file `design_lae24.json`, with its cases at N
= 24 written by the model in `tests/cases/lae24/`, its sign-off
configuration `signoff/lae24.toml` with the locked `lae24.limits.toml`,
and its build in `build/lae24/` (`make PRODUCT=lae24 ...`). A block is
scored every 80 cycles. It is built on the updated kit from its first
synthesis: the banned masters are never used (0 of 69,949 placed cells)
and every estimate and extraction uses the raised M2 to M7 capacitance.
Its outline, 222.912 by 148.5 um at 52.00%, comes from its first synthesis
(run size24-1, 62,603 cells and 9,469.7 um2), and the SAD column between
the window memories is 78.75 um wide, where the array's placed area needs
69.7 um (run place24-1).

The 8 cycles by which the parameter run at N = 24 read 80.12 at a read
latency of 10 were traced to row start-up (run schedule-1): the first
block of row 1 of the 40-block pass waits 8 cycles longer than that of the
8-block pass, and no block inside a row loses a cycle, so the RTL is
unchanged. From N = 20 on `block_cycles` is measured on rows of 16 and 48
blocks, whose start-ups are equal (specification, Throughput).

![Placed layout of the derivative](doc/images/lae24_placed.png)

### The derivative against the base

Run release-5 (the base, release 1.4, frozen database; the ECO's figures
are in the table of release 1.4 below) against the derivative in run
signoff-13 (equal in release-6). Power is at TT on each product's own
workload run, by the own power report; the fixed memory figure of the
limits (26.0 mW, for the drop analysis) is left out. Energy a block is
that power times the block time (`block_cycles` x 1.25 ns), the estimate
pass's steady state with the workload's mix of passes. Leads are each
memory's clock arrival minus the register mean at FF on the routed stage's
report.

| Figure | lae (release-5) | lae24 (signoff-13) |
|---|---|---|
| Engines, `block_cycles` at L = 200 | 15, 128.00 | 24, 80.00 |
| `block_cycles` at L = 10, drawn 10 to 200 | 128.00, 128.19 | 80.00, 79.80 |
| Row start-up at L = 200, frame load at 2160p60 | 342 cycles, 97.64% | 507 cycles, 63.15% |
| Cells and area from synthesis | 55,774, 8,563.2 um2 | 62,603, 9,469.7 um2 |
| Placed cells, cell area | 63,191, 10,266.2 um2 | 69,949, 11,294.5 um2 |
| Outline | 217.782 x 143.91 um (31,341.0 um2) | 222.912 x 148.5 um (33,102.4 um2) |
| Utilization at the start, final (without spares) | 52.03%, 57.86% (57.41%) | 52.00%, 57.90% (57.47%) |
| Setup SS / TT / FF, func | +73.7 / +326.2 / +415.9 ps | +70.4 / +315.4 / +409.2 ps |
| Setup SS / TT / FF, shift | +1,080 / +1,136 / +1,166 ps | +1,066 / +1,127 / +1,160 ps |
| Hold SS / TT / FF, both modes | +33.4 / +20.1 / +12.0 ps | +34.4 / +19.6 / +12.0 ps |
| Hold cells | 1,803 | 1,512 (goal 2,400) |
| Hold cells: memory inputs / input ports / scan inputs | 150 / 318 / 28 | 37 / 324 / 35 |
| Hold cells: registers across a gate / across leaves | 566 / 242 | 437 / 197 |
| Hold cells: scan across a gate / across leaves / one leaf | 117 / 378 / 4 | 124 / 351 / 7 |
| Standard-cell leakage at TT | 62.4 uW (goal 84.8) | 66.2 uW (goal 93) |
| SLVT share | 0.73% of 63,191 | 0.48% of 69,949 |
| Spares: clusters, cells, area, share, worst reach | 75, 1,275, 143.25 um2, 1.40%, 22.14 um | 75, 1,275, 143.25 um2, 1.27%, 21.84 um |
| Memory clock leads at FF: stage 0, 1 | -18.5, -19.3 ps | -26.3, -3.5 ps |
| Memory clock leads at FF: band 0 to 3 | -7.7, -8.0, -2.2, -1.7 ps | -11.1, -11.3, -4.9, -5.7 ps |
| Memory clock leads at FF: coarse, current, window 0, 1 | -32.6, -19.9, -21.0, -24.6 ps | -23.0, -18.9, -26.3, -29.4 ps |
| Clock skew, clock-pin slew at TT, port skew (sign-off) | 52.8, 41.1, 31.9 ps | 45.8, 41.8, 25.8 ps |
| Static IR drop | 0.69% (4.85 mV) | 0.76% (5.35 mV) |
| Power: memories' own / clock tree / registers | 4.871 / 5.557 / 0.968 mW | 6.321 / 6.134 / 1.251 mW |
| Power: combinational / hold cells / standard cells | 2.342 / 0.020 / 8.885 mW | 3.007 / 0.014 / 10.406 mW |
| Power of the workload (with the fixed 26.0 mW) | 13.756 mW (39.76) | 16.727 mW (42.73) |
| Energy a block | 2.20 nJ (13.756 mW x 160 ns) | 1.67 nJ (16.727 mW x 100 ns) |

The derivative keeps every limit of the base that does not depend on N and
meets its own goals: hold cells at most 2,400 (1,512), standard-cell
leakage at most 93 uW (66.2), SLVT at most 35% (0.48%), zero banned
instances, the estimate goal with `engines` exactly 24 (80.00 x 24 =
1,920), row start-up at most 550 cycles (507) and the frame budget (63.15%).
The specification sets no power goal in mW for it. Its read-data port
buffers are the kit's RVT delay cell HB3xp67, which carries each bit's hold
against the minimum input delay of 0: the first layout, with the base's
BUFx4 there, took 2,797 hold cells, 879 of them on `m_axi_rdata` (run
hold24-1).

### Release 1.4

**Release 1.4 is at commit 8e9e61c.** Its run, release-5 (`make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12` on a clean clone of 8e9e61c),
gave SIGNOFF PASS for `lae-frozen` (29 checks) and `lae-eco` (30)
under the release bars, lock and record included, and all 18 own
scripts passed. The record run signoff-12 (`make signoff
SIGNOFF_FLAGS=--record` on a clean clone of c7dcc98, whose flow and RTL
8e9e61c keeps) gave SIGNOFF PASS for both with the same figures
([runs/signoff-12.rst](runs/signoff-12.rst)).

**Release 1.3 is at commit b5c1511** (run release-4, with the metal
variant), **release 1.2 at commit 54cb824** (run release-3), **release 1.1
at commit 090ce43** (run release-2) and **release 1.0 at commit f5c04e0**
(run release-1), each with SIGNOFF PASS for its variants under the release
bars and every own script passing. They stay as they are at those commits;
release 1.3's metal database is rebuilt only from b5c1511.

Release 1.4 is a new base, a respin of all layers. Each of the ten
memories' clocks now passes a clock gate of its own (`u_clock_gate` in its
`lae_sram_*` wrapper), enabled by the same signal as the memory's `ce`,
open in scan shift, with a buffer beside the memory's clock pin
(specification, Clocks and modes; review findings R32 and R38). The QP
pass's rounded and limited offset step of release 1.3
(`-min(63, (strength * delta + 512) >> 10)`) is now the RTL's only form
and is in the base; release 1.4 carries no change on metal layers (R39).
Two databases are handed over: the frozen one, built by the flow from the
RTL, and the ECO one, the frozen one after the late kit update (banned SLVT
flip-flops and four-input AOI and OAI gates, M2 to M7 wire capacitance
+8%). Both have the same outline (217.782 by 143.91 um), pins, pin order,
clock tree and the 75 spare clusters of release 1.3 at the same grid and
mix. The lock check passes (3 items), and no target stands in
[signoff/pending](signoff/pending).

Each memory's gate is proved open at every edge at which its memory is
enabled (`make gate-enable-proof`, from any state, all ten), and the
assertion `clock_enable_covers_ce` checks it in every bench run; both fail
on a copy of the RTL whose band memory 2 enable is narrowed to its reads
(`make gate-enable-fault`). In the power run every memory's clock pin
rises exactly at its enabled cycles (the own power report against `make
memory-use`: 89,268 edges in 557,560 memory-cycles, no wider cycle).

### Release 1.4 against release 1.3

Run release-4 (release 1.3, commit b5c1511) against run release-5 (release
1.4); power at TT on the workload, by the sign-off power check and the own
power report by group. Leads are each memory's clock arrival minus the
register mean at FF, negative when ahead, from the routed stage's report
(`route_detail_timing.txt`, extracted wires).

| Figure | 1.3 frozen | 1.4 frozen | 1.3 ECO | 1.4 ECO |
|---|---|---|---|---|
| Memories' own power (Liberty and leakage) | 22.953 mW | 4.871 mW | 22.95 mW | 4.877 mW |
| `u_fetch.u_stage_mem0`, `_mem1` | 2.285, 2.291 mW | 0.264, 0.360 mW | | same |
| `u_prop.u_band_mem0` to `_mem3` | 2.282, 2.281, 2.282, 2.282 mW | 0.197, 0.197, 0.197, 0.198 mW | | same |
| `u_sad.u_coarse_mem`, `u_cur_mem` | 2.362, 2.310 mW | 1.195, 0.825 mW | | same |
| `u_sad.u_win_mem0`, `_mem1` | 2.284, 2.293 mW | 0.719, 0.720 mW | | same |
| Memory clock pins (of the memories' power) | 21.527 mW | 3.446 mW | | 3.446 mW |
| Clock buffers / clock gates / register clock pins | 2.173 / 0.327 / 3.257 mW | 1.904 / 0.352 / 3.270 mW | 2.204 / 0.331 / 3.259 mW | 1.938 / 0.357 / 3.272 mW |
| Memory clock gates / their pin buffers | - / (in clock buffers) | 0.009 / 0.021 mW | | 0.009 / 0.021 mW |
| Registers / combinational / hold buffers | 0.966 / 2.364 / 0.028 mW | 0.968 / 2.342 / 0.020 mW | 0.966 / 2.388 / 0.028 mW | 0.967 / 2.389 / 0.020 mW |
| Standard cells | 9.116 mW | 8.885 mW | 9.176 mW | 8.972 mW |
| Total power (with the limits' fixed 26.0 mW) | 58.07 mW | 39.76 mW | 58.14 mW | 39.85 mW |
| Hold cells | 2,155 | 1,803 | 2,155 | 1,814 |
| Hold cells: memory inputs / input ports / scan inputs | 204 / 747 / 29 | 150 / 318 / 28 | | |
| Hold cells: registers across a gate / across leaves | 465 / 260 | 566 / 242 | | |
| Hold cells: scan across a gate / across leaves / one leaf | 122 / 320 / 8 | 117 / 378 / 4 | | |
| Setup SS / TT / FF, func | +71.7 / +295.2 / +402.1 ps | +73.7 / +326.2 / +415.9 ps | +35.9 / +292.2 / +401.0 ps | +65.2 / +326.3 / +414.1 ps |
| Setup SS / TT / FF, shift | +1,069 / +1,129 / +1,162 ps | +1,080 / +1,136 / +1,166 ps | +1,068 / +1,128 / +1,161 ps | +1,080 / +1,136 / +1,165 ps |
| Hold SS / TT / FF, both modes | +33.7 / +19.3 / +12.4 ps | +33.4 / +20.1 / +12.0 ps | +33.8 / +19.4 / +12.4 ps | +33.4 / +20.3 / +12.0 ps |
| Standard-cell leakage | 58.9 uW | 62.4 uW | 58.9 uW | 68.5 uW |
| SLVT share | 0.34% of 64,089 | 0.73% of 63,191 | 0.34% of 65,372 | 1.18% of 64,996 |
| Placed cells | 64,089 | 63,191 | 65,372 | 64,996 |
| Cell area | 10,354.0 um2 | 10,266.2 um2 | 10,409.5 um2 | 10,366.1 um2 |
| Utilization, with / without spares | 58.14 / 57.69% | 57.86 / 57.41% | 58.32 / 57.86% | 58.18 / 57.73% |
| Spares: clusters, cells, area, share | 75, 1,275, 143.25 um2, 1.38% | 75, 1,275, 143.25 um2, 1.40% | same, 1.38% | same, 1.38% |
| Nearest spare of each kind, worst | 22.60 um | 22.14 um | 22.60 um | 22.14 um |
| Memory clock leads at FF: stage 0, 1 | -24.7, -6.7 ps | -18.5, -19.3 ps | | same tree |
| Memory clock leads at FF: band 0 to 3 | -23.1, -23.3, -18.3, -18.1 ps | -7.7, -8.0, -2.2, -1.7 ps | | same tree |
| Memory clock leads at FF: coarse, current, window 0, 1 | -13.4, -9.9, -3.3, -26.0 ps | -32.6, -19.9, -21.0, -24.6 ps | | same tree |
| Clock skew (sign-off) | 29.7 ps | 52.8 ps | 31.3 ps | 54.2 ps |
| Static IR drop | 1.45% (10.2 mV) | 0.69% (4.85 mV) | 1.45% | 0.69% (4.85 mV) |
| Banned instances after the ECO | | | 0 of 1,283 | 0 of 1,278 |
| Frozen instances in place | | | 98.00% of 64,099 | 97.98% of 63,201 |

Every goal of releases 1.2 and 1.3 is
kept: hold cells at most 2,184; standard-cell leakage at most 84.8 uW;
SLVT at most 35%; the frozen database's setup at SS in mode func at least
+50 ps; the ECO's zero banned instances and at least 90% of frozen
instances in place. The power goals of release 1.4 are met on both
databases: memories' own power at most 6.9 mW (4.871 and 4.877), standard
cells at most 9.30 mW (8.885 and 8.972), total at most 42.5 mW (39.76 and
39.85).

The gating's cost: ten ICGx2 (LVT) gates, 2.77 um2 and 0.009 mW; the ten
pin buffers existed in release 1.3 with the master of the nearest leaf, and are now BUFx8 (1.75 um2).
Each gate's enable keeps at least 205.4 ps of setup at SS, 512.6 ps at TT
and 671.4 ps at FF on extracted wires (run gate-4), since the enables are
the memories' own `ce` signals; no enable had to be computed a cycle
ahead. The clock tree takes 5.557 mW against 5.757 mW in release 1.3,
since its buffers no longer drive the memory pins on every edge. The
memories now lie 1.7 to 32.6 ps ahead of the register mean at FF, which
raises sign-off's clock skew from 29.7 to 52.8 ps; the gates add their
delay in both modes, and scan shift keeps every gate open, so test is
unchanged.

The hold cells of release 1.3 rose from 1,727 (run signoff-10) to 2,155
by three causes, traced in run trace-1 and fixed at their cause in the
tree and routing stages (runs gate-3 and gate-4): a memory left after the
register mean by the rule of the nearest tree level (`u_win_mem0`, +104);
the tree stage's full setup repair, which resized the AXI read-data port
buffers and padded hold on placement estimates (+378 on `m_axi_rdata`);
and the port budgets' reference register chosen before any wire was
estimated (3.7 ps early at FF on every clk port). Release 1.4 has 1,803.

## Targets and results

The table below is the base's. The speed grade's and the derivative's
figures against their own goals and the base's are in their tables above;
their limits are the locked `signoff/lae1g.limits.toml` and
`signoff/lae24.limits.toml`, with each outline pinned in
`signoff/lae1g.toml` and `signoff/lae24.toml`.

Figures come from run release-5 at commit 8e9e61c (the sign-off command
on both variants, the own scripts of `make signoff` and the bench),
unless a row names another run. Runs are recorded in [runs/](runs/).

| Target | Specification | Frozen | ECO | Run | Status |
|---|---|---|---|---|---|
| Estimate, `block_cycles` x `engines`, reads at 200 cycles | at most 1,920 | 128 x 15 = 1,920 | same RTL | bench `test=workload` | met |
| Estimate at every N from 15 to 24 (parameter runs) | `T = 8C + 32`, at most 1,920 / N | `T` exactly at N = 15, 16, 17, 18, 20, 24 (80.00 at 24) | same RTL | estimate-1, `make bench-param-all` | met |
| Propagate, cycles a block, reads at 200 cycles | at most 2.0 | 1.71 | same RTL | bench `test=workload` | met |
| Frame budget at 2160p60 (`frame_load_pct`) | at most 100% | 97.64% (row start-up 342) | same RTL | bench `test=workload` | met |
| QP offset step | `-min(63, (strength * delta + 512) >> 10)` | in the RTL and the base; 55 edge blocks in `qp.case` | same RTL | bench, round-1 | met |
| Clock gating throughout | every register and memory behind a gate where it is idle | 254 register gates and a gate for each of the ten memories; each memory's clock pin rises only at its enabled cycles | same | own power report, `make gate-enable-proof` | met |
| Memories' own power at TT | at most 6.9 mW | 4.871 mW | 4.877 mW | own power report | met |
| Standard-cell power at TT | at most 9.30 mW | 8.885 mW | 8.972 mW | own power report | met |
| Power of the workload | at most 42.5 mW | 39.76 mW | 39.85 mW | sign-off power, own power report | met |
| Standard cells | about 50,000 (ceiling 100,000) | 55,774 at N = 15 | | release-5 | N set by run size-1 |
| Outline | 3:2 at 52% | 217.782 x 143.91 um, 52.03% at the start | same | own targets check | met, fixed |
| Spare cells | 1 to 2% of the standard-cell area | 1.40% (143.25 um2) | 1.38% | own spare report | met |
| Nearest spare of each kind | within 25 um of every standard cell | 22.14 um | 22.14 um | own spare report | met |
| Setup at SS, modes func and shift | 0 or better | +73.7 ps, +1,080 ps | +65.2 ps, +1,080 ps | release-5 | met |
| Hold at SS, TT and FF, both modes | 0 or better | +12.0 ps (FF) | +12.0 ps (FF) | release-5 | met |
| Clock-pin slew at TT | at most 60 ps | 41.1 ps | 41.9 ps | release-5 | met |
| Port registers from the mean arrival | within 5% of the period (62.5 ps) | 31.9 ps (own check: 29.5 ps, within its 30) | 32.7 ps (29.3) | release-5, own targets check | met |
| Insertion delay of `clk` (mean) | reported | 232.1 / 166.7 / 129.8 ps at SS / TT / FF | within 0.2 ps | own targets check | |
| SLVT share | at most 35% of cells | 0.73% of 63,191 | 1.18% of 64,996 | own targets check | met |
| Static IR drop | at most 3% a rail | 0.69% (4.85 mV) | 0.69% | release-5 | met |
| Hold cells | at most 2,184 (half of release 1.1's) | 1,803 | 1,814 | own hold buffer and power reports | met |
| Standard-cell leakage at TT | 30% below release 1.1 (121.1 uW) | 62.4 uW (-48.5%) | 68.5 uW (-43.4%) | own power report | met |
| Setup at SS, func, frozen database | at least +50 ps (guard for a kit update) | +73.7 ps | | release-5 | met |
| Banned instances after the ECO | 0 | 1,278 before | 0 | own banned check | met |
| Frozen instances left in place | at least 90% | | 97.98% of 63,201 | own moved check | met |
| DRC and LVS | no marker beyond a stock block's | pass | pass | release-5 | met |
| Routing layers | signals M1 to M7, power M8 and M9 | pass | pass | release-5 | met |
| M7 reservation | one in three tracks free | open in both LEFs | | own abstract check | met |
| Pin order | equal in every database | 933 pins | equal | own pin-order check | met |
| View SDC standing alone | within 2 ps of sign-off at SS, TT, FF in both modes | 6 of 6 | 6 of 6 | own view SDC check | met |
| Scan | 16 chains within 10% | 867 to 868 flops | same | own floorplan check | met |
| Scan shift through every chain | pass | 16 chains, 13,881 flops | pass | own scan shift | met |
| No unknown control output after reset | pass | pass | same RTL | own four-state run | met |
| Equivalence | proved | placed netlist against the RTL (CI) | ECO netlist | own proofs, sign-off equiv | met |
| Coverage | 90% of lines and branches | 100% of 2,267 lines, 99.81% of 1,066 branches | same | release-5 | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | same | release-5 | met |

The design is one level, so flat timing across a hierarchy does not apply.
The SDC sets no slew limit on clock paths, so no own clock-path slew
measurement is made; the sign-off command holds clock-pin slew to 60 ps at
TT. Timing and drop through the memories rest on their one typical view and
are estimates. The kit-update scripts are in [eco/](eco/) (`make eco-kit`,
checked by `make eco-kit-check`), the ECO itself is `make eco`, and a
change on metal layers is `make metal-eco` ([metal/](metal/)).

## What is closed and what is open

Closed: the specification and interface ([doc/](doc/)), the reference
model, the full RTL at N = 15 with the estimate's schedule met at every N
from 15 to 24, the memories' clock gates with their proof and failure
test, the testbench with its twelve runs in the project's simulator and in
Verilator, the reset test with the surround count ahead (R25) and the
memory enable count, the mutant and coverage checks, the constraints by
mode, the flow from synthesis to GDS with its checks and the spare
clusters, the late kit update and its ECO, the flow for a change on metal
layers and its derivation test, the hand-off views of both databases with
standalone constraints, the hold, threshold and power recovery with their
reports by class and group, and the trace of release 1.3's hold cells.
For the derivative: its design file, cases and bench at N = 24 with every
check of the base's RTL passing, its first synthesis and outline, its
floorplan with the array's column rule, its layout on the updated kit with
every own script, and its hand-off views. For the speed grade: its design
file and constraints at 1.0 ns, its first synthesis and outline, the band
accumulate timed on the base (run loop-1) and kept at one cycle, its four
placed failing classes fixed in the RTL behind `LAE_1GHZ` with a proof of
each changed module against the base's form, the band memories' hold taken
on the short branches, its layout on the updated kit with a threshold
floor for a database without ECO, every own script, its hand-off views,
and the core reset's STATUS test at 1 GHz. The
design review findings and the run that covers each are in
[doc/design_review.rst](doc/design_review.rst).

Open:

- The memories now lie 1.7 to 32.6 ps ahead of the register mean at FF;
  the band memories, whose tree levels gave no earlier arrival on the
  placement estimate, are the latest (-1.7 to -8.0 ps). Sign-off's clock
  skew rose from 29.7 to 52.8 ps with the memories' lead; no limit applies
  to it. The lead is still chosen on the tree stage's placement estimate.
- The own port-register check passes at 29.5 ps against its 30 ps window
  (sign-off's limit is 62.5 ps): the band banks' `current` registers sit
  31 ps after the mean. The view SDC check passes with 1.99 ps against its
  2 ps bound in mode shift at SS (hold, ECO database), since sign-off
  times the clock gates' arc from its own Liberty copies.
- `pclk`'s tree came out uneven in release 1.3 (trace-1), and its port
  budget's capture registers lie up to 7 ps after the mean; not changed.
- The spare flops are off the scan chains, so a spare flop that a change
  uses is not scan-testable, and the spares' 7,950 stuck-at faults (about
  1.5%) are untestable (review R36). AO22 stands in for the AOI22 of the
  spare plan, which the late kit update bans (R37). A cluster holds two of
  each common kind (R34).
- A change on metal layers can be derived and routed on the release 1.4
  base (`make metal-eco METAL_CHANGE=... METAL_SCOPE=...`), but its
  sign-off variant checks against the RTL and cases of `design.json`, so a
  change is signed off once the RTL and cases hold it. Only the derivation's
  failure on reach is tested on this base.
- The former parameter case, frames of 6 and 24 blocks
  (`make bench-param-narrow`), still fails at N = 20 (96.92 cycles a
  block) and N = 24 (80.47). From N = 20 on a short row starts sooner than
  a long one, and the case counts that difference into the block time,
  which the plan excludes (run estimate-1). The steady-state case of 8 and
  40 blocks meets `T` at every N.
- At N = 24 the parameter run's rows of 8 and 40 blocks take 80.12 cycles
  a block at a read latency of 10, which is row start-up (run schedule-1),
  and 89.59 at a latency of 250, where 128 read bursts no longer cover the
  rate. With the latency drawn from 10 to 200 the derivative's workload
  reads 79.80 with the seed of its target (`make PRODUCT=lae24
  bench-workload-latencies`), but 79.78, 80.14, 79.58 and 80.34 with seeds
  2 to 5: no block inside a row of 16 or 48 blocks waits, and the figure
  follows how the two measured passes start. The goal of at most 80.00 with
  drawn latencies therefore holds for one seed and is missed for two of
  five. On the 8x2 and 40x2 parameter case with drawn latencies (80.42, seed
  1) six blocks of the 40-block pass's first row waited 39 cycles in all,
  their window reads waiting for room among 128 bursts in flight; this wait
  inside a row was not traced further, and no row of 240 blocks was run
  with drawn latencies.
- The speed grade's staging memories and band memories 2 and 3 are
  clocked 0.2 to 17.6 ps after the register mean at FF: the tree stage
  hangs a memory up the tree only while its inputs keep their setup margin
  on the placement estimate, which at 1 GHz holds them on or near their
  leaves. Its memory inputs took 376 hold cells (150 in the base). The
  leads are chosen on the placement estimate, as in the base.
- In the speed grade 27 of the band memories' 256 write-data pins still
  carry a delay cell, where the extracted hold fell under the routing
  stage's margin after the branch cells were placed, and the worst band
  loop path passes one hold cell inside the lane insert; the loop keeps
  +69.3 ps.
- The speed grade's locked die area keeps its range of 31,300 to 34,600
  um2 until it is narrowed to the fixed outline (31,584.0 um2); its
  configuration pins the width and height.
- In the speed grade's form one data mutant survives the sign-off
  command's draw (29 of 30): `pair_part` stuck at 0 in the address walk's
  split, which the command proves equivalent in the base's form but not
  within its time limit in the speed grade's. `make PRODUCT=lae1g
  mutant-equivalence` proves it equivalent in both forms, comparing the
  read address while a read is requested, since a grant in the reset
  cycle from a power-up request can move the two walks apart where no
  read is requested. The control draw keeps the base's survivor (19 of
  20).
- The proof of the speed grade's RTL forms takes `lae_fetch` with its
  submodules in the base's form on both sides, and each submodule on a
  line of its own; the drain page's form is proved from a reset cycle
  only.
- Synthesis at 1.0 ns reports the clock missed by 133 ps on its own
  estimate, on the core reset synchronizer's fanout, which layout buffers;
  the speed grade's first synthesis came out 119 um2 under the plan's
  range.
- In mode shift the speed grade's crossings into scan flops' data pins
  read 17.5 ps more slack with the kit's Liberty than with sign-off's
  copies, which the chip's timing will see (the view SDC check passes with
  the copies, as for the base).
- A core reset of the minimum length shows in STATUS bit 1 for two `pclk`
  cycles, after `rst_n` has risen; back-to-back reads of this block's
  3-cycle APB transfer can miss it, so the test reads in three offset
  streams. STATUS bit 2 and PASS_COUNT show every such reset afterwards.
- The derivative's floorplan check judges the array's registers only
  (engines, segment, minimum select); its combinational cells carry no
  name of their unit after synthesis. Its views stand in
  `build/lae24/views/frozen/`, the name of the flow's database.
- In the derivative one mutant survives in the control draw, the same
  `select_valid` of the rate unit stuck at 1 (19 of 20); its coverage is
  99.82% of lines and 99.63% of branches.
- The rtl check leaves some registers' next states to random cycles
  (437 of 43,120 compare points on the frozen database and 439 on the ECO one), products and wide sums as in release 1.1 (runs equiv-1
  and signoff-8). The project's equivalence proof covers the placed netlist
  against the RTL, and the sign-off equiv check the final netlists against
  the synthesized one.
- One mutant survives in the control draw: mutant 105, `select_valid` of
  the rate unit stuck at 1, argued in runs/mutants-1.rst to change nothing
  at the ports. All 30 of the random draw are caught.
- Row start-up at a read latency of 200 is 342 cycles on a row that is a
  multiple of 16 blocks at N = 15 and 507 at N = 20 and 24, because the last
  block of a row still reads the window slots of the next row's first
  groups. The frame budget keeps 2.35% of margin at N = 15.
- The threshold stage leaves many paths at its 65 ps floor; the late kit
  update took 8.5 ps of setup at SS this time (+73.7 to +65.2 ps). The
  ECO's timing repair leaves every unchanged cell locked, so it can only
  add buffers and size new cells.
- Outside the workload, the staging memories are enabled for lanes past a
  row's end when the frame width is not a multiple of four blocks (records)
  or sixteen (values): 104 and 164 enables in the functional run. Those
  lanes leave with their strobes off; removing them would change unstrobed
  AXI write bytes and is not done. Their gates open for those enables.
- The block relies on the interconnect to discard responses to
  transactions issued before a core reset (interface, Reset at the ports);
  no test sends such a response.
- Scan chain 15 crosses from `pclk` to `clk` through a lockup latch, so the
  tester must keep the two clocks' rising edges within 4 ns. The sign-off
  crossings check does not search mode shift, so that crossing rests on the
  scan shift simulation and the latch's timing.
- The DRC deck runs on 66 of the die's 330 windows.
- The memories' timing and power rest on their one typical view; the
  limits' fixed 26.0 mW of memory power is for IR drop and is counted in
  the total.

## Building and testing

The test command is `.ci/run`, which runs `make ci` for the base, `make
PRODUCT=lae24 ci` for the derivative and `make PRODUCT=lae1g ci` for the
speed grade side by side, each in its own build folder. The derivative's
part checks its cases against the generator, runs `signoff run
signoff/lae24.toml --only lock,design,bench`, takes its flow through
detailed placement with the flow and floorplan checks and the floorplan
check's failure test, proves its placed netlist equal to the RTL at N = 24
and runs `signoff run --early` on its placed layout. The speed grade's
part does the same for its own form of the RTL with `clk` at 1.0 ns, and
also checks that its constraints are the base's at 1.0 ns (with a failure
case), proves each RTL module that it changes equal to the base's form
(`make rtl-forms-check`, with a mutant that must fail the proof), and reads
STATUS during a core reset of the stated minimum at 1 GHz at ten phases
against `pclk`, which must fail on an 8 ns reset (`make
bench-reset-status`, `bench-reset-status-fault`). The base's part, `make ci`, runs the
model's self-test, checks that the committed cases are what the generator
writes and that the QP case's offset check fails on two faults, runs
`signoff run signoff/lae.toml --only lock,design,bench,coverage,mutants`
on the RTL and its cases, takes the flow through detailed placement with
its checks, runs the floorplan check and its failure test, flushes every
scan chain of the placed netlist and shows four damaged netlists failing,
proves the placed netlist equal to the RTL, runs `signoff run --early` on
the placed layout, runs the pin-order, kit-update, ECO, hold buffer report
and spare report tests and the kit-update check, and runs the reset test
with the surround count ahead and the memory enable count, each with its
failure case. It proves each memory's clock gate open whenever the memory
is enabled (`make gate-enable-proof`) and sees proof and bench fail on a
narrowed enable (`make gate-enable-fault`), and runs `make
metal-patch-test`, in which release 1.2's QP step, kept as a patch, must
derive on the placed layout and then fail with a reach of 1 um. The flow
check also proves that no path joins a reset port to an output in mode
func.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place` | the flow, one checkpoint a stage, in `build/flow/` |
| `make cts`, `route-global`, `route`, `final` | clock trees with each memory's gate hung ahead of the registers, scan re-stitch by leaf, routing, the threshold stage, the final netlist and the GDS merge |
| `make report-hold-buffers`, `eco-report-hold-buffers`, `report-hold-shift` | hold cells by the endpoint that they protect, with and without them; the tree database's hold on placement and on global-route parasitics |
| `make report-power`, `eco-report-power`, `report-power-test` | the workload's power at TT by group on each database, after its sign-off run, with the power goals and each memory's clock-pin edges against its enabled cycles; the test ties one memory gate's enable high, among other faults |
| `make report-spares`, `eco-report-spares`, `placed-report-spares`, `report-spares-test` | the spare cells of each database by kind, area, grid and reach; the test drops the cluster whose loss most raises the worst distance from the placed layout, which must then fail on reach |
| `make memory-use`, `bench-reset-ahead` | each memory's enabled against used cycles, and its gate's wider cycles; the core reset with the surround count ahead (with `-fault` targets) |
| `make gate-enable-proof`, `gate-enable-fault` | the proof for each memory that its clock gate is open whenever it is enabled; proof and bench on a copy whose band memory 2 enable is narrowed, which must both fail |
| `make eco-kit`, `eco-kit-check` | the late kit update on copies of the kit in `build/eco/kit/`, and its check |
| `make eco` | the ECO on the frozen database, in `build/eco/` |
| `make metal-synth`, `metal-patch`, `metal-eco`, `metal-equivalence` | a change on metal layers, given as an RTL patch and its registers (`METAL_CHANGE`, `METAL_SCOPE`): the patched RTL copy's netlist, the patch on spares, the patched and rerouted metal database with its routing and path reports, and its proof against the changed RTL; not part of `make signoff` |
| `make metal-patch-test` | release 1.2's QP offset step (`metal/tests/qp_truncate.patch`) derived on the placed layout with the normal reach, then its failure with a reach of 1 um |
| `make metal-scan-shift`, `metal-check-targets`, `metal-banned-check`, `metal-report-spares`, `metal-report-power` | the own scripts on the metal database of a change |
| `make views` | hand-off views of the frozen and ECO databases in `build/views/frozen/` and `build/views/eco/` (and `build/views/metal/` with `VIEW_DATABASES="frozen eco metal"`): GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, standalone SDC by mode, pin order |
| `make signoff` | the frozen and ECO databases to GDS, the views, the sign-off command on both variants and the own scripts on each |
| `make PRODUCT=lae24 signoff` | the derivative's database to GDS, its views on the updated kit in `build/lae24/views/frozen/`, the sign-off command and its own scripts; it has no ECO |
| `make PRODUCT=lae1g signoff` | the speed grade's database to GDS with `clk` at 1.0 ns, its views on the updated kit in `build/lae1g/views/frozen/`, the sign-off command and its own scripts; it has no ECO |
| `make PRODUCT=lae1g rtl-forms-check`, `rtl-forms-check-fault`, `mutant-equivalence`, `mutant-equivalence-fault` | proofs that each module changed behind `LAE_1GHZ` equals the base's form, and that the speed grade's surviving mutant is equivalent, each with a failure case |
| `make PRODUCT=lae1g constraints-check`, `constraints-check-fault`, `constraints-lae1g` | the speed grade's constraints against what `constraints-lae1g` writes from the base's |
| `make bench-reset-status`, `bench-reset-status-fault` | STATUS read during a core reset of 8 `clk` cycles and 2 `pclk` periods at 1 GHz, and its failure on an 8 ns reset |
| `make scan-shift`, `fourstate`, `check-targets`, `check-abstract`, `check-floorplan`, `check-pin-order`, `check-view-sdc` | the own scripts, each with a failure test (`scan-shift-fault`, `fourstate-fault`, `check-targets-test`, `check-abstract-test`, `check-floorplan-test`, `check-pin-order-test`, `check-view-sdc-test`) |
| `make eco-banned-check`, `eco-moved-check`, `eco-equivalence`, `eco-scan-shift`, `eco-check-targets` | the own scripts on the ECO database (tests `eco-banned-check-test`, `eco-moved-check-test`) |
| `make PRODUCT=lae24 banned-check`, `banned-check-test` | the derivative's final layout against the updated kit's banned masters; the test swaps one flop and one gate of that layout for banned masters |
| `make picture` | the layout picture |
| `make bench`, `bench-param`, `bench-fault` | the testbench in the project's simulator |
| `make bench-param-all`, `bench-param-latency`, `bench-param-narrow` | the parameter run at N = 15, 16, 17, 18, 20 and 24; at N = 24 with the latency drawn from 10 to 200; the former 6x2 and 24x2 case |
| `make bench-workload-latencies`, `bench-workload-latencies-fault` | the workload at a read latency of 10 and 200 and drawn from 10 to 200, against the derivative's bars with `PRODUCT=lae24`; its failure test takes rows of 8 and 40 blocks at 10 and the start-up at 250 |
| `make bench-verilator`, `bench-random` | the testbench in Verilator, from reset and from random start states |
| `make bench-netlist`, `bench-netlist-fault` | the testbench on a gate-level netlist (`NETLIST_BENCH`, by default the final netlist) against `NETLIST_CASES`, and its failure on the qp case of release 1.2's offset step, written by the model |
| `make equivalence` | equivalence of the placed netlist and the RTL |
| `make early` | early sign-off on the placed layout |

Required: the machine's `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD for pictures and the own
layout checks, the parasitic and constraint views and their check, OpenSTA, KLayout's Python module for the GDS merge, Verilator, Yosys,
SymbiYosys with z3 and Yices for the gate-enable proof and the proofs of the speed grade's RTL forms and mutant, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` may be a link to a cache folder; everything in it is rebuilt from
the committed files.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, generated cases, parameter, four-state, scan shift and check failure tests |
| `model/` | reference model and case generator |
| `constraints/` | SDC for modes `func` and `shift`, and the speed grade's copies at 1.0 ns |
| `flow/`, `scripts/` | layout scripts, views, and the own layout checks |
| `metal/` | the change on metal layers: patch derivation, router script, routing and path reports |
| `tools/` | tool-specific scripts and command lines |
| `signoff/` | sign-off configurations of the base (`lae.toml` with `frozen.toml` and `eco.toml`), the derivative (`lae24.toml`) and the speed grade (`lae1g.toml`), the specification's limits of each and the pending list |
| `design.json`, `design_lae24.json`, `design_lae1g.json` | the design files of the base, the derivative and the speed grade; the derivative's cases are in `tests/cases/lae24/` and its bench runs in `tests/lae24/`; the two products' settings are in `flow/updated_kit.tcl`, `flow/lae24.tcl` and `flow/lae1g.tcl`, and the speed grade's constraints, written from the base's, in `constraints/lae1g/` |
| `doc/` | specification, interface, unit interfaces, integration notes, design review |
| `runs/` | run table, run records and the sign-off report excerpts |
