# Brickfielder-LAE

Brickfielder-LAE is the lookahead preanalysis engine of a broadcast video
encoder, one instance per 2160p60 channel. It reads half-resolution luma
over AXI4, estimates an inter cost (coarse search and refinement on 15 SAD
engines) and an intra cost (four predictions scored by Hadamard SATD) for
every 8x8 block, propagates dependency cost backward across an eight-frame
window through an on-chip accumulator band, and returns a QP offset map and
per-frame sums and bit budgets to rate control. It is one hard block, `lae`,
on ASAP7 at 800 MHz with ten SRAM macros and 55,674 standard cells.

![Placed layout](doc/images/lae_placed.png)

The picture shows the placed design of run signoff-9: the coarse and
current memories on the west edge, the window memories on either side of
the SAD array, the four band memories as two facing pairs on the east side,
and the staging memories and the AXI port logic in the south band.

## Status

**Release 1.2 is at commit 54cb824.** Its run, release-3 (`make signoff
SIGNOFF_FLAGS=--release` on a clean clone of 54cb824), gave SIGNOFF PASS
for `lae-frozen` (29 checks, lock and record included) and `lae-eco` (30
checks) under the release bars, and all sixteen own scripts passed. Its
figures equal those of run signoff-9 below.

**Release 1.1 is at commit 090ce43** (run release-2) and **release 1.0 at
commit f5c04e0** (run release-1), both with SIGNOFF PASS for `lae-frozen`
and `lae-eco` under the release bars and every own script passing. They
stay as they are at those commits.

Release 1.2 keeps the RTL of release 1.1 and recovers hold buffers,
thresholds and power at their causes (runs power-1, hold-1 to hold-6 and
recover-1 in [runs/hold-1.rst](runs/hold-1.rst)). The layout steps no
longer time setup from the reset ports to the outputs, a path that only
the scan bypass makes and that no repair could mend, which had led every
repair and put 9.14% of the cells on SLVT. The memories are clocked ahead
of their registers, because their inputs need 50 ps of hold. Hold is
repaired at the routing stages, which see the clock wires routed, and may
use the kit's RVT delay cells. A stage after the router raises thresholds
wherever setup keeps 65 ps. Run signoff-9 (`make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit d8c97be) gave **SIGNOFF
PASS** for `lae-frozen` (28 checks) and `lae-eco` (29 checks), and all
sixteen own scripts passed. As before, two databases are handed over: the
frozen database, built by the flow from the RTL, and the ECO database, the
frozen one closed after the late kit update (banned SLVT flip-flops and
four-input AOI and OAI gates, M2 to M7 wire capacitance +8%). Both have the
same outline (217.782 by 143.91 um), pins, pin order and clock tree. The
lock check compares the specification's limits and the locked testbench
(3 items) and passes. No target stands in [signoff/pending](signoff/pending).

### Release 1.2 against release 1.1

Sign-off and own-script figures of runs signoff-8 (release 1.1) and
signoff-9 (release 1.2); power at TT on the workload.

| Figure | 1.1 frozen | 1.2 frozen | 1.1 ECO | 1.2 ECO |
|---|---|---|---|---|
| Hold cells, all | 4,364 | 1,979 | 4,365 | 1,980 |
| on memory inputs | 1,702 | 91 | | |
| on input ports (other, scan, reset) | 1,169 / 45 / 1 | 619 / 21 / 0 | | |
| register to register across clock gates / leaves | 641 / 231 | 534 / 263 | | |
| scan hops across clock gates / leaves / within a leaf | 148 / 425 / 2 | 130 / 320 / 1 | | |
| SLVT share | 9.14% | 0.59% | 9.04% | 0.58% |
| Placed cells | 64,759 | 61,649 | 66,037 | 62,947 |
| Cell area | 10,493.0 um2 | 10,108.8 um2 | 10,548.8 um2 | 10,165.7 um2 |
| Utilization | 58.59% | 57.36% | 58.77% | 57.54% |
| Standard-cell leakage | 121.1 uW | 59.9 uW | 121.5 uW | 59.9 uW |
| Clock buffers / clock gates / register clock pins | 2.295 / 0.379 / 3.206 mW | 2.099 / 0.333 / 3.174 mW | 2.327 / 0.383 / 3.208 mW | 2.126 / 0.337 / 3.175 mW |
| Registers / combinational / hold buffers | 0.976 / 2.500 / 0.105 mW | 0.958 / 2.314 / 0.027 mW | 0.976 / 2.522 / 0.106 mW | 0.958 / 2.337 / 0.027 mW |
| Standard cells | 9.461 mW | 8.905 mW | 9.522 mW | 8.960 mW |
| Memories (Liberty + fixed 26.0) | 48.958 mW | 48.960 mW | 48.965 mW | 48.967 mW |
| Total power | 58.42 mW | 57.86 mW | 58.49 mW | 57.93 mW |
| Setup SS, func / shift | +161.9 / +1,064 ps | +71.2 / +1,004 ps | +157.6 / +1,069 ps | +33.9 / +997 ps |
| Setup TT, func / shift | +376.1 / +1,125 ps | +329.7 / +1,088 ps | +373.2 / +1,128 ps | +313.5 / +1,084 ps |
| Setup FF, func / shift | +447.1 / +1,159 ps | +425.4 / +1,134 ps | +446.7 / +1,158 ps | +414.0 / +1,130 ps |
| Hold SS / TT / FF (both modes) | +35.2 / +21.0 / +12.9 ps | +35.4 / +19.7 / +12.6 ps | +35.0 / +20.6 / +12.9 ps | +35.4 / +19.8 / +12.6 ps |
| `clk` spread at SS (flow's timer) | 55.7 ps | 76.8 ps (registers 34.9) | | |
| Clock skew (sign-off) | 33.9 ps | 31.6 ps | 35.2 ps | 33.5 ps |
| Banned instances after the ECO | | | 0 of 1,277 | 0 of 1,297 |
| Frozen instances in place | | | 98.03% | 97.90% |

The hold goal (at most 2,184, half of 4,369) and the leakage goal (30%
below release 1.1) are met. Leakage is the standard cells'; the memories'
1.289 mW is fixed by their view, so the block's leakage figure went from
1.410 to 1.349 mW. The clock spread grew because the memories now lead the
registers by 9 to 57 ps at SS on purpose; the registers alone spread over
34.9 ps (runs/hold-1.rst, The clock tree).

## Targets and results

Figures come from run signoff-9 at commit d8c97be (the sign-off command on
both variants, the own scripts of `make signoff` and the bench), unless a
row names another run. Runs are recorded in [runs/](runs/).

| Target | Specification | Frozen | ECO | Run | Status |
|---|---|---|---|---|---|
| Estimate, `block_cycles` x `engines`, reads at 200 cycles | at most 1,920 | 128 x 15 = 1,920 | same RTL | bench `test=workload` | met |
| Estimate at every N from 15 to 24 (parameter runs) | `T = 8C + 32`, at most 1,920 / N | `T` exactly at N = 15, 16, 17, 18, 20, 24 (80.00 at 24) | same RTL | estimate-1, `make bench-param-all` | met |
| Propagate, cycles a block, reads at 200 cycles | at most 2.0 | 1.71 | same RTL | bench `test=workload` | met |
| Frame budget at 2160p60 (`frame_load_pct`) | at most 100% | 97.64% (row start-up 342) | same RTL | bench `test=workload` | met |
| Band commit latency | 13 cycles | assertion in every run | same RTL | bench | met |
| Standard cells | about 50,000 (ceiling 100,000) | 55,674 at N = 15 | 55,674 | signoff-9 | N set by run size-1 |
| Outline | 3:2 at 52% | 217.782 x 143.91 um, 52.01% | same | own targets check | met, fixed |
| Setup at SS, modes func and shift | 0 or better | +71.2 ps, +1,004 ps | +33.9 ps, +997 ps | signoff-9 | met |
| Hold at SS, TT and FF, both modes | 0 or better | +12.6 ps (FF) | +12.6 ps (FF) | signoff-9 | met |
| Clock-pin slew at TT | at most 60 ps | 41.2 ps | 42.2 ps | signoff-9 | met |
| Port registers from the mean arrival | within 30 ps | 16.8 ps | 17.0 ps | signoff-9 | met |
| Insertion delay of `clk` (mean) | reported | 221.6 / 160.5 / 125.8 ps at SS / TT / FF | within 0.1 ps | own targets check | |
| SLVT share | at most 35% of cells | 0.59% of 61,649 | 0.58% of 62,947 | own targets check | met |
| Static IR drop | at most 3% a rail | 1.45% (10.2 mV) | 1.45% (10.2 mV) | signoff-9 | met |
| Power of the workload | reported | 57.9 mW | 57.9 mW | signoff-9, own power report by group | |
| Hold cells | at most 2,184 (half of release 1.1's) | 1,979 | 1,980 | signoff-9, own hold buffer report | met |
| Standard-cell leakage at TT | 30% below release 1.1 (121.1 uW) | 59.9 uW (-50.5%) | 59.9 uW | signoff-9, own power report | met |
| Setup at SS, func, frozen database | at least +50 ps (guard for a kit update) | +71.2 ps | | signoff-9 | met |
| DRC and LVS | no marker beyond a stock block's | pass | pass | signoff-9 | met |
| Routing layers | signals M1 to M7, power M8 and M9 | pass | pass | signoff-9 | met |
| M7 reservation | one in three tracks free | open in both LEFs | | own abstract check | met |
| Pin order | equal in both databases | 933 pins | equal | own pin-order check | met |
| View SDC standing alone | within 2 ps of sign-off at SS, TT, FF in both modes | 6 of 6 (3 in mode shift with sign-off's Liberty) | 6 of 6 (3 in mode shift with sign-off's Liberty) | own view SDC check | met |
| Scan | 16 chains within 10% | 867 to 868 flops | same | own floorplan check | met |
| Scan shift through every chain | pass | 16 chains, 13,881 flops | pass | own scan shift | met |
| No unknown control output after reset | pass | pass | same RTL | own four-state run | met |
| Banned instances after the ECO | 0 | 1,297 before | 0 | own banned check | met |
| Frozen instances left in place | at least 90% | | 97.90% of 61,659 | own moved check, signoff-9 | met |
| Coverage | 90% of lines and branches | 100%, 99.81% | same | signoff-9 | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | same | signoff-9 | met |

The design is one level, so flat timing across a hierarchy does not apply.
The SDC sets no slew limit on clock paths, so no own clock-path slew
measurement is made; the sign-off command holds clock-pin slew to 60 ps at
TT. Timing and drop through the memories rest on their one typical view and
are estimates. The kit-update scripts are in [eco/](eco/) (`make eco-kit`,
checked by `make eco-kit-check`), and the ECO itself is `make eco`.

## What is closed and what is open

Closed: the specification and interface ([doc/](doc/)), the reference
model, the full RTL at N = 15 with the estimate's schedule met at every N
from 15 to 24, the testbench with its twelve runs in the project's
simulator and in Verilator, the reset test with the surround count ahead
(R25) and the memory enable count, the mutant and coverage checks, the
constraints by mode, the flow from synthesis to GDS with its checks, the
late kit update and its ECO, the hand-off views of both databases with
standalone constraints, and the hold, threshold and power recovery of
release 1.2 with its reports by class and group. The design review findings and the run that covers
each are in [doc/design_review.rst](doc/design_review.rst).

Open:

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
- The rtl check leaves the next states of 444 of 13,911 registers (435 on
  the ECO) to random cycles, against 442 and 441 in release 1.1. In
  release 1.1 all were products and wide sums, which synthesis builds from
  radix-4 digits or carry-save trees and the check's reader from arrays and
  adder chains (runs equiv-1 and signoff-8); this release's 444 were not
  listed by unit. Release 1.1's by unit:

  | Registers | Points | Logic |
  |---|---|---|
  | `u_prop` bank `g_queue.entry` and `current` | 286 | 16 x 7 product of the amount and a weight |
  | `u_prop.u_amount` `s4_*`, `s7_*` | 62 | 8 x 8 to 9 x 7 partial products |
  | `u_sad.u_intra.predict_q` | 60 | planar prediction, two products in a sum |
  | `u_sad.u_intra.top_sum`, `left_sum` | 18 | sums of eight pixels |
  | `u_sad.u_rate.product_q` | 16 | 8 x 8 product of lambda and a distance |

  The project's equivalence proof covers the placed netlist against the
  RTL and the sign-off equiv check the final netlist against the
  synthesized one; no single proof compares the RTL with the final netlist.
- One mutant survives in the control draw: mutant 105, `select_valid` of
  the rate unit stuck at 1, argued in runs/mutants-1.rst to change nothing
  at the ports. All 30 of the random draw are caught.
- With the kit's Liberty the view SDCs give more setup slack than sign-off
  in mode shift, up to 3.4 ps in release 1.1 and now 27.7 to 73.8 ps (on
  slacks of about 1 ns), because sign-off times the clock gates' clock arc
  without its condition; hold and mode func agree within 0.5 ps. With
  sign-off's Liberty copies all twelve comparisons agree to 0.000 ps, and
  the view SDC check takes them from that second session (run signoff-9).
  Why the shift figure grew with this release's layout was not traced.
- Row start-up at a read latency of 200 is 342 cycles on a row that is a
  multiple of 16 blocks at N = 15 and 507 at N = 20 and 24, because the last
  block of a row still reads the window slots of the next row's first
  groups. The frame budget keeps 2.35% of margin at N = 15.
- 1,979 hold cells remain, all of them delay cells. 640 are on input ports,
  whose minimum input delay of 0 at the mean arrival needs 25 to 55 ps of
  delay at FF; moving the port registers ahead of the mean was not tried.
  91 are on memory inputs. 1,248 are on register and scan paths, added at
  the routing stages because the routed clock wires make the registers'
  clocks later than the tree stage's estimate, unevenly (run hold-1 shows 448 new misses of the
  margin on release 1.1's tree database from routing alone). Run scan-1's
  explanation of its 480 extra functional buffers (setup repair after the
  tree) is disproved; its own databases are gone, so its buffers were not
  classed.
- The memories' clock lead is chosen on the tree stage's placement
  estimate, which the router moves by 10 to 50 ps; the memories end 9 to 57
  ps ahead of the register mean at SS.
- The threshold stage leaves many paths near its 65 ps floor, so the late
  kit update took 37.3 ps of setup at SS (4.3 ps in release 1.1); the ECO
  database keeps +33.9 ps. The ECO's timing repair leaves every unchanged
  cell locked, so it can only add buffers and size new cells.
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
writes and that the QP case's offset check fails on two faults, runs `signoff run signoff/lae.toml --only lock,design,bench,coverage,mutants`,
takes the flow through detailed placement with its checks, runs the
floorplan check and its failure test, flushes every scan chain of the
placed netlist and shows four damaged netlists failing, proves the placed
netlist equal to the RTL, runs `signoff run --early` on the placed layout,
runs the pin-order, kit-update, ECO, hold buffer report and spare report
tests and the kit-update check, and runs the reset test with the surround
count ahead and the memory enable count, each with its failure case. The flow check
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
| `make views` | hand-off views of both databases in `build/views/frozen/` and `build/views/eco/`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, standalone SDC by mode, pin order |
| `make signoff` | both databases to GDS, the views, the sign-off command on both variants and the own scripts on both |
| `make scan-shift`, `fourstate`, `check-targets`, `check-abstract`, `check-floorplan`, `check-pin-order`, `check-view-sdc` | the own scripts, each with a failure test (`scan-shift-fault`, `fourstate-fault`, `check-targets-test`, `check-abstract-test`, `check-floorplan-test`, `check-pin-order-test`, `check-view-sdc-test`) |
| `make eco-banned-check`, `eco-moved-check`, `eco-equivalence`, `eco-scan-shift`, `eco-check-targets` | the own scripts on the ECO database (tests `eco-banned-check-test`, `eco-moved-check-test`) |
| `make picture` | the layout picture |
| `make bench`, `bench-param`, `bench-fault` | the testbench in the project's simulator |
| `make bench-param-all`, `bench-param-latency`, `bench-param-narrow` | the parameter run at N = 15, 16, 17, 18, 20 and 24; at N = 24 with the latency drawn from 10 to 200; the former 6x2 and 24x2 case |
| `make bench-verilator`, `bench-random` | the testbench in Verilator, from reset and from random start states |
| `make bench-truncate`, `bench-truncate-fault` | the twelve runs on the RTL with release 1.2's QP offset step (define `LAE_QP_TRUNCATE`) against `tests/cases/truncate/`, and its failure on the cases of the rounded offset |
| `make bench-netlist`, `bench-netlist-fault` | the testbench on a gate-level netlist (`NETLIST_BENCH`, by default the final netlist) against `NETLIST_CASES`, and its failure on the qp case of the other offset step |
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
| `tools/` | tool-specific scripts and command lines |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, unit interfaces, integration notes, design review |
| `runs/` | run table, run records and the sign-off report excerpts |
