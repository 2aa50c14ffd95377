# Brickfielder-LAE

Brickfielder-LAE is the lookahead preanalysis engine of a broadcast video
encoder, one instance per 2160p60 channel. It reads half-resolution luma
over AXI4, estimates an inter cost (coarse search and refinement on 15 SAD
engines) and an intra cost (four predictions scored by Hadamard SATD) for
every 8x8 block, propagates dependency cost backward across an eight-frame
window through an on-chip accumulator band, and returns a QP offset map and
per-frame sums and bit budgets to rate control. It is one hard block, `lae`,
on ASAP7 at 800 MHz with ten SRAM macros, 55,813 standard cells from
synthesis and 1,275 spare cells in its base layers.

![Placed layout](doc/images/lae_placed.png)

The picture shows the placed design of run signoff-11 (equal to
release-4's): the coarse and current memories on the west edge, the window
memories on either side of the SAD array, the four band memories as two
facing pairs on the east side, and the staging memories and the AXI port
logic in the south band. The spare clusters are the short rows left
standing in the gaps of a 15 um grid.

## Status

**Release 1.3 is at commit b5c1511.** Its run, release-4 (`make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12` on a clean clone of b5c1511),
gave SIGNOFF PASS for `lae-frozen` (29 checks), `lae-eco` (30)
and `lae-metal` (30) under the release bars, lock and record included,
and all 24 own scripts passed.

**Release 1.2 is at commit 54cb824** (run release-3), **release 1.1 at
commit 090ce43** (run release-2) and **release 1.0 at commit f5c04e0** (run
release-1), each with SIGNOFF PASS for `lae-frozen` and `lae-eco` under the
release bars and every own script passing. They stay as they are at those
commits.

Release 1.3 carries spare cells in its base layers and changes step 4 of
the QP pass on metal alone. 75 clusters of 16 spares and a tie cell lie on
a 15 um checkerboard (doc/integration.rst, Spare cells), placed FIXED
before global placement, inputs tied low, outputs open: 1.38% of the
standard-cell area, with a spare of each kind within 22.6 um of every
standard cell. The QP offset now rounds to nearest and is limited to 63
(`-min(63, (strength * delta + 512) >> 10)`, specification, QP pass). The
RTL's default is the new step; the define `LAE_QP_TRUNCATE` gives release
1.2's, and the flow builds the base with it (`BASE_DEFINES` in the
Makefile). Three databases are handed over: the frozen one, built from the
RTL with release 1.2's step; the ECO one, the frozen one after the late
kit update (banned SLVT flip-flops and four-input AOI and OAI gates, M2 to
M7 wire capacitance +8%); and the metal one, the ECO one after the QP
change made by `make metal-eco` with 37 spares on M1 to M4 and V1 to V3
alone. All three have the same outline (217.782 by 143.91 um), pins, pin
order, clock tree and cells. The lock check passes (3 items), and no target
stands in [signoff/pending](signoff/pending).

The record run signoff-11 (`make signoff SIGNOFF_FLAGS=--record` on a
clean clone of 888ea8f) gave SIGNOFF PASS for `lae-frozen` and `lae-eco`
and failed `lae-metal` on slew alone (352 ps against 320 on a kept net
that the patch loaded); commit 2639b3d buffers each kept net that a patch
reads, and release-4 passed on it with every figure within the record's
2%. Run signoff-10 recorded the base with spares on release 1.2's RTL,
before any RTL change.

### Release 1.3 against release 1.2

Run signoff-9 (release 1.2) against run release-4 (release 1.3); power at
TT on the workload.

| Figure | 1.2 frozen | 1.3 frozen | 1.2 ECO | 1.3 ECO | 1.3 metal |
|---|---|---|---|---|---|
| Spare clusters, cells, area | | 75, 1,275, 143.25 um2 (1.38%) | | same | same, 37 in use |
| Nearest spare of each kind, worst | | 22.60 um | | 22.60 um | 22.60 um |
| Placed cells | 61,649 | 64,089 | 62,947 | 65,372 | 65,372 |
| Cell area | 10,108.8 um2 | 10,354.0 um2 | 10,165.7 um2 | 10,409.5 um2 | 10,409.5 um2 |
| Utilization (cells, taps, memories) | 57.36% | 58.14% (57.69% without spares) | 57.54% | 58.32% (57.86% without spares) | 58.32% (57.86% without spares) |
| Hold cells | 1,979 | 2,155 | 1,980 | 2,155 | 2,155 |
| SLVT share | 0.59% | 0.34% | 0.58% | 0.34% | 0.34% |
| Standard-cell leakage | 59.9 uW | 58.9 uW | 59.9 uW | 58.9 uW | 58.9 uW |
| Clock buffers / clock gates / register clock pins | 2.099 / 0.333 / 3.174 mW | 2.173 / 0.327 / 3.257 mW | 2.126 / 0.337 / 3.175 mW | 2.204 / 0.331 / 3.259 mW | 2.204 / 0.331 / 3.259 mW |
| Registers / combinational / hold buffers | 0.958 / 2.314 / 0.027 mW | 0.966 / 2.364 / 0.028 mW | 0.958 / 2.337 / 0.027 mW | 0.966 / 2.388 / 0.028 mW | 0.966 / 2.389 / 0.028 mW |
| Standard cells | 8.905 mW | 9.116 mW | 8.960 mW | 9.176 mW | 9.177 mW |
| Total power (memories 22.96 + fixed 26.0) | 57.86 mW | 58.07 mW | 57.93 mW | 58.14 mW | 58.14 mW |
| Setup SS, func / shift | +71.2 / +1,004 ps | +71.7 / +1,069 ps | +33.9 / +997 ps | +35.9 / +1,068 ps | +35.9 / +1,068 ps |
| Setup TT, func / shift | +329.7 / +1,088 ps | +295.2 / +1,129 ps | +313.5 / +1,084 ps | +292.2 / +1,128 ps | +292.3 / +1,128 ps |
| Setup FF, func / shift | +425.4 / +1,134 ps | +402.1 / +1,162 ps | +414.0 / +1,130 ps | +401.0 / +1,161 ps | +400.2 / +1,161 ps |
| Hold SS / TT / FF (both modes) | +35.4 / +19.7 / +12.6 ps | +33.7 / +19.3 / +12.4 ps | +35.4 / +19.8 / +12.6 ps | +33.8 / +19.4 / +12.4 ps | +33.8 / +19.4 / +12.4 ps |
| Clock skew (sign-off) | 31.6 ps | 29.7 ps | 33.5 ps | 31.3 ps | 31.3 ps |
| Banned instances after the ECO | | | 0 of 1,297 | 0 of 1,283 | 0 |
| Frozen instances in place | | | 97.90% of 61,659 | 98.00% of 64,099 | every cell of the ECO database |

Hold cells (at most 2,184), standard-cell leakage (at most 84.8 uW, 30%
below release 1.1's 121.1), SLVT (at most 35%), setup at SS in mode func
of the frozen database (at least +50 ps) and the ECO's results (no banned
instance, at least 90% in place) are all kept. The hold cells rose by 176
against release 1.2, mostly on input ports and memory inputs; the RTL
change and the dont_touch kept nets moved the placement, and the rise was
not traced (run signoff-11).

### The change on metal layers

`make metal-eco` synthesizes the changed RTL, finds by random simulation
that only `u_qp.s6_offset[6:0]` changes, takes the changed netlist's cone
back to the RTL's kept nets `u_qp.scaled_top`, maps it onto the spare
masters for a 220 ps budget, buffers each kept net it reads, gives every
gate the nearest free spare within 30 um (or one of another kind that
gives its function with inputs tied low or joined), and routes the touched
nets on M2 to M4 (run metal-1, [runs/metal-1.rst](runs/metal-1.rst)).

| Figure | metal |
|---|---|
| Changed registers | `u_qp.s6_offset[0]` to `[6]` (bit 6 now tied low) |
| Patch gates | 38: 12 buffers, 3 AOI21, 3 INV, 7 NAND2, 7 NOR2, 3 OAI21, 2 XNOR2, one tie |
| Spares used, by kind | 37: BUF 8, AO22 2 and XOR2 2 (as buffers), AOI21 4, INV 3, NAND2 7, NOR2 6, OAI21 3, XNOR2 2, in clusters 5, 10, 11, 15 and 20 |
| Cells added, removed, moved, resized, swapped | 0 |
| Nets added, routed again | 37, 62 |
| Wire added | 767.9 um (463,408 um in all) |
| Layers changed (masks of a respin) | M1 (vias landing on the spares' pins), M2 to M4 (new wires), V1 to V3 (their vias); M5 to M9 and V4 to V8 unchanged, checked by sign-off |
| Changed paths, setup SS / TT / FF, func | +122.0 / +475.6 / +666.6 ps |
| Changed paths, setup SS / TT / FF, shift | +8,872 / +9,226 / +9,417 ps |
| Changed paths, hold SS / TT / FF, both modes | +172.9 / +118.5 / +84.1 ps |
| Run time | 2.3 minutes from synthesis to the path reports, the routing 28 s |

`make metal-patch-test` (in CI) shows the derivation failing with a
message when a needed kind is out of reach (a reach of 1 um). The patched
netlist is proved equal to the changed RTL's synthesized netlist by the
project's equivalence check and by sign-off's `equiv` and `rtl` checks.

## Targets and results

Figures come from run release-4 at commit b5c1511 (the sign-off command
on the three variants, the own scripts of `make signoff` and the bench),
unless a row names another run. Runs are recorded in [runs/](runs/).

| Target | Specification | Frozen | ECO | Metal | Run | Status |
|---|---|---|---|---|---|---|
| Estimate, `block_cycles` x `engines`, reads at 200 cycles | at most 1,920 | 128 x 15 = 1,920 | same RTL | same | bench `test=workload` | met |
| Estimate at every N from 15 to 24 (parameter runs) | `T = 8C + 32`, at most 1,920 / N | `T` exactly at N = 15, 16, 17, 18, 20, 24 (80.00 at 24) | same RTL | same | estimate-1, `make bench-param-all` | met |
| Propagate, cycles a block, reads at 200 cycles | at most 2.0 | 1.71 | same RTL | same | bench `test=workload` | met |
| Frame budget at 2160p60 (`frame_load_pct`) | at most 100% | 97.64% (row start-up 342) | same RTL | same | bench `test=workload` | met |
| QP offset step | `-min(63, (strength * delta + 512) >> 10)` | release 1.2's step (base) | release 1.2's step | new step; 55 edge blocks in `qp.case` | bench, round-1, metal-1 | met |
| Standard cells | about 50,000 (ceiling 100,000) | 55,813 at N = 15 | | | release-4 | N set by run size-1 |
| Outline | 3:2 at 52% | 217.782 x 143.91 um, 52.04% at the start | same | same | own targets check | met, fixed |
| Spare cells | 1 to 2% of the standard-cell area | 1.38% (143.25 um2) | 1.38% | 1.38%, 37 in use | own spare report | met |
| Nearest spare of each kind | within 25 um of every standard cell | 22.60 um | 22.60 um | 22.60 um | own spare report | met |
| Setup at SS, modes func and shift | 0 or better | +71.7 ps, +1,069 ps | +35.9 ps, +1,068 ps | +35.9 ps, +1,068 ps | release-4 | met |
| Hold at SS, TT and FF, both modes | 0 or better | +12.4 ps (FF) | +12.4 ps (FF) | +12.4 ps (FF) | release-4 | met |
| Clock-pin slew at TT | at most 60 ps | 42.0 ps | 42.7 ps | 42.7 ps | release-4 | met |
| Port registers from the mean arrival | within 30 ps | 16.4 ps | 17.2 ps | 17.2 ps | release-4 | met |
| Insertion delay of `clk` (mean) | reported | 223.1 / 161.2 / 125.8 ps at SS / TT / FF | within 0.1 ps | within 0.1 ps | own targets check | |
| SLVT share | at most 35% of cells | 0.34% of 64089 | 0.34% of 65372 | 0.34% of 65372 | own targets check | met |
| Static IR drop | at most 3% a rail | 1.45% (10.2 mV) | 1.45% | 1.45% | release-4 | met |
| Power of the workload | reported | 58.07 mW | 58.14 mW | 58.14 mW | release-4, own power report by group | |
| Hold cells | at most 2,184 (half of release 1.1's) | 2,155 | 2,155 | 2,155 | own hold buffer and power reports | met |
| Standard-cell leakage at TT | 30% below release 1.1 (121.1 uW) | 58.9 uW (-51.4%) | 58.9 uW (-51.4%) | 58.9 uW (-51.4%) | own power report | met |
| Setup at SS, func, frozen database | at least +50 ps (guard for a kit update) | +71.7 ps | | | release-4 | met |
| Banned instances after the ECO | 0 | 1,283 before | 0 | 0 | own banned check | met |
| Frozen instances left in place | at least 90% | | 98.00% of 64,099 | every cell | own moved check, frozen check | met |
| Change on metal layers | base layers, ports, pins, pin order, outline unchanged; M8, M9 unchanged | | | M5 to M9 and V4 to V8 unchanged, 0 cells changed | sign-off frozen | met |
| DRC and LVS | no marker beyond a stock block's | pass | pass | pass | release-4 | met |
| Routing layers | signals M1 to M7, power M8 and M9 | pass | pass | pass | release-4 | met |
| M7 reservation | one in three tracks free | open in all three LEFs | | | own abstract check | met |
| Pin order | equal in every database | 933 pins | equal | equal | own pin-order check | met |
| View SDC standing alone | within 2 ps of sign-off at SS, TT, FF in both modes | 6 of 6 | 6 of 6 | 6 of 6 | own view SDC check | met |
| Scan | 16 chains within 10% | 867 to 868 flops | same | same | own floorplan check | met |
| Scan shift through every chain | pass | 16 chains, 13,881 flops | pass | pass | own scan shift | met |
| No unknown control output after reset | pass | pass | same RTL | same | own four-state run | met |
| Equivalence | proved | placed netlist against the RTL (CI) | ECO netlist | patched netlist against the changed RTL | own proofs, sign-off equiv | met |
| Coverage | 90% of lines and branches | 100%, 99.81% | same | same | release-4 | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | same | same | release-4 | met |

The design is one level, so flat timing across a hierarchy does not apply.
The SDC sets no slew limit on clock paths, so no own clock-path slew
measurement is made; the sign-off command holds clock-pin slew to 60 ps at
TT. Timing and drop through the memories rest on their one typical view and
are estimates. The kit-update scripts are in [eco/](eco/) (`make eco-kit`,
checked by `make eco-kit-check`), the ECO itself is `make eco`, and the
change on metal is `make metal-eco` ([metal/](metal/)).

## What is closed and what is open

Closed: the specification and interface ([doc/](doc/)), the reference
model with both forms of the QP offset step, the full RTL at N = 15 with
the estimate's schedule met at every N from 15 to 24, the testbench with
its twelve runs in the project's simulator and in Verilator on both forms,
the reset test with the surround count ahead (R25) and the memory enable
count, the mutant and coverage checks, the constraints by mode, the flow
from synthesis to GDS with its checks and the spare clusters, the late
kit update and its ECO, the QP change on metal layers and its derivation,
the hand-off views of the three databases with standalone constraints,
and the hold, threshold and power recovery of release 1.2 with its
reports by class and group. The design review findings and the run that
covers each are in [doc/design_review.rst](doc/design_review.rst).

Open:

- The record run signoff-11 failed `lae-metal` on slew (fixed in 2639b3d),
  so the record's metal figures come from the unbuffered patch; release-4
  passed the record check against them. Its own scripts on the metal
  database ran on that patch.
- 2,155 hold cells remain, 29 under the goal and 176 more than in release
  1.2: 776 on input ports, 204 on memory inputs and 1,175 on register and
  scan paths. The rise from run signoff-10 (1,727) came with the RTL
  change and the dont_touch kept nets and was not traced. Moving the port
  registers ahead of the mean was not tried.
- The spare flops are off the scan chains, so a spare flop that a change
  uses is not scan-testable, and the spares' 7,950 stuck-at faults (about
  1.5%) are untestable (review R36). AO22 stands in for the AOI22 of the
  spare plan, which the late kit update bans (R37).
- A cluster holds two of each common kind; the QP change took spares from
  five clusters and five gates took a spare of another kind. A larger
  change near the same registers would run out of reach (R34).
- The former parameter case, frames of 6 and 24 blocks
  (`make bench-param-narrow`), still fails at N = 20 (96.92 cycles a
  block) and N = 24 (80.47). From N = 20 on a short row starts sooner than
  a long one, and the case counts that difference into the block time,
  which the plan excludes (run estimate-1). The steady-state case of 8 and
  40 blocks meets `T` at every N.
- At N = 24 the parameter run takes 80.12 cycles a block at a read latency
  of 10, because a 40-block row's first block waits 8 cycles longer than an
  8-block row's; the cause was not traced. At a latency of 250 it takes
  89.59, where 128 read bursts no longer cover the rate.
- The rtl check leaves some registers' next states to random cycles
  (434 of 43109 compare points on the frozen database, 437 on the ECO and 440 on the metal one), products and wide sums as in release 1.1 (runs equiv-1
  and signoff-8). The project's equivalence proofs cover the placed and
  the patched netlists against the RTL, and the sign-off equiv check the
  final netlists against the synthesized ones.
- One mutant survives in the control draw: mutant 105, `select_valid` of
  the rate unit stuck at 1, argued in runs/mutants-1.rst to change nothing
  at the ports. All 30 of the random draw are caught.
- Row start-up at a read latency of 200 is 342 cycles on a row that is a
  multiple of 16 blocks at N = 15 and 507 at N = 20 and 24, because the last
  block of a row still reads the window slots of the next row's first
  groups. The frame budget keeps 2.35% of margin at N = 15.
- The memories' clock lead is chosen on the tree stage's placement
  estimate, which the router moves by 10 to 50 ps.
- The threshold stage leaves many paths near its 65 ps floor, so the late
  kit update took 35.8 ps of setup at SS; the ECO and metal databases keep
  +35.9 ps. The ECO's timing repair leaves every unchanged cell locked, so
  it can only add buffers and size new cells.
- The memories' Liberty charges every clock edge whatever `ce_in` does
  (2.15 mW a memory, 21.5 mW in all), and the limits add 26.0 mW, so 82% of
  the workload's power does not follow the enables. The memories' clocks
  are not gated (review finding R32).
- Outside the workload, the staging memories are enabled for lanes past a
  row's end when the frame width is not a multiple of four blocks (records)
  or sixteen (values): 104 and 164 enables in the functional run. Those
  lanes leave with their strobes off; removing them would change unstrobed
  AXI write bytes and is not done.
- The block relies on the interconnect to discard responses to
  transactions issued before a core reset (interface, Reset at the ports);
  no test sends such a response.
- Scan chain 15 crosses from `pclk` to `clk` through a lockup latch, so the
  tester must keep the two clocks' rising edges within 4 ns. The sign-off
  crossings check does not search mode shift, so that crossing rests on the
  scan shift simulation and the latch's timing.
- The DRC deck runs on 66 of the die's 330 windows.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
model's self-test, checks that the committed cases are what the generator
writes and that the QP case's offset check fails on two faults, runs
`signoff run signoff/lae.toml -D variant=metal --only lock,design,bench,coverage,mutants`
on the RTL with the new QP step and its cases,
takes the flow through detailed placement with its checks, runs the
floorplan check and its failure test, flushes every scan chain of the
placed netlist and shows four damaged netlists failing, proves the placed
netlist equal to the RTL, runs `signoff run --early` on the placed layout,
runs the pin-order, kit-update, ECO, hold buffer report and spare report
tests and the kit-update check, and runs the reset test with the surround
count ahead and the memory enable count, each with its failure case. It
also runs the twelve bench runs on the RTL with release 1.2's QP step
(`make bench-truncate`) and their failure on the new cases, and
`make metal-patch-test`, in which the metal patch must fail with a reach of
1 um. The flow check
also proves that no path joins a reset port to an output in mode func.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place` | the flow, one checkpoint a stage, in `build/flow/` |
| `make cts`, `route-global`, `route`, `final` | clock trees with the memories hung ahead of the registers, scan re-stitch by leaf, routing, the threshold stage, the final netlist and the GDS merge |
| `make report-hold-buffers`, `eco-report-hold-buffers`, `report-hold-shift` | hold cells by the endpoint that they protect, with and without them; the tree database's hold on placement and on global-route parasitics |
| `make report-power`, `eco-report-power`, `report-power-test` | the workload's power at TT by group on each database, after its sign-off run |
| `make report-spares`, `eco-report-spares`, `placed-report-spares`, `report-spares-test` | the spare cells of each database by kind, area, grid and reach; the test drops the cluster whose loss most raises the worst distance from the placed layout, which must then fail on reach |
| `make memory-use`, `bench-reset-ahead` | each memory's enabled against used cycles; the core reset with the surround count ahead (with `-fault` targets) |
| `make eco-kit`, `eco-kit-check` | the late kit update on copies of the kit in `build/eco/kit/`, and its check |
| `make eco` | the ECO on the frozen database, in `build/eco/` |
| `make metal-synth`, `metal-patch`, `metal-eco`, `metal-equivalence` | a change on metal layers, given as an RTL patch and its registers (`METAL_CHANGE`, `METAL_SCOPE`): the patched RTL copy's netlist, the patch on spares, the patched and rerouted metal database with its routing and path reports, and its proof against the changed RTL; not part of `make signoff` |
| `make metal-patch-test` | release 1.2's QP offset step (`metal/tests/qp_truncate.patch`) derived on the placed layout with the normal reach, then its failure with a reach of 1 um |
| `make metal-scan-shift`, `metal-check-targets`, `metal-banned-check`, `metal-report-spares`, `metal-report-power` | the own scripts on the metal database of a change |
| `make views` | hand-off views of the frozen and ECO databases in `build/views/frozen/` and `build/views/eco/` (and `build/views/metal/` with `VIEW_DATABASES="frozen eco metal"`): GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, standalone SDC by mode, pin order |
| `make signoff` | the frozen and ECO databases to GDS, the views, the sign-off command on both variants and the own scripts on each |
| `make scan-shift`, `fourstate`, `check-targets`, `check-abstract`, `check-floorplan`, `check-pin-order`, `check-view-sdc` | the own scripts, each with a failure test (`scan-shift-fault`, `fourstate-fault`, `check-targets-test`, `check-abstract-test`, `check-floorplan-test`, `check-pin-order-test`, `check-view-sdc-test`) |
| `make eco-banned-check`, `eco-moved-check`, `eco-equivalence`, `eco-scan-shift`, `eco-check-targets` | the own scripts on the ECO database (tests `eco-banned-check-test`, `eco-moved-check-test`) |
| `make picture` | the layout picture |
| `make bench`, `bench-param`, `bench-fault` | the testbench in the project's simulator |
| `make bench-param-all`, `bench-param-latency`, `bench-param-narrow` | the parameter run at N = 15, 16, 17, 18, 20 and 24; at N = 24 with the latency drawn from 10 to 200; the former 6x2 and 24x2 case |
| `make bench-verilator`, `bench-random` | the testbench in Verilator, from reset and from random start states |
| `make bench-netlist`, `bench-netlist-fault` | the testbench on a gate-level netlist (`NETLIST_BENCH`, by default the final netlist) against `NETLIST_CASES`, and its failure on the qp case of release 1.2's offset step, written by the model |
| `make equivalence` | equivalence of the placed netlist and the RTL |
| `make early` | early sign-off on the placed layout |

Required: the machine's `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD for pictures and the own
layout checks, the parasitic and constraint views and their check, OpenSTA, KLayout's Python module for the GDS merge, Verilator, Yosys,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` may be a link to a cache folder; everything in it is rebuilt from
the committed files.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, generated cases, parameter, four-state, scan shift and check failure tests |
| `model/` | reference model and case generator |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/`, `scripts/` | layout scripts, views, and the own layout checks |
| `metal/` | the change on metal layers: patch derivation, router script, routing and path reports |
| `tools/` | tool-specific scripts and command lines |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, unit interfaces, integration notes, design review |
| `runs/` | run table, run records and the sign-off report excerpts |
