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

The picture shows the placed design of run signoff-8: the coarse and
current memories on the west edge, the window memories on either side of
the SAD array, the four band memories as two facing pairs on the east side,
and the staging memories and the AXI port logic in the south band.

## Status

**Release 1.1 is at commit 090ce43.** Its run, release-2 (`make signoff
SIGNOFF_FLAGS=--release` on a clean clone of 090ce43), gave SIGNOFF PASS
for `lae-frozen` (29 checks, lock and record included) and `lae-eco` (30
checks) under the release bars, and all twelve own scripts passed, the
view SDC check among them. Its figures equal those of run signoff-8 below.

**Release 1.0 is at commit f5c04e0** (run release-1, SIGNOFF PASS for
`lae-frozen` and `lae-eco` under the release bars, every own script
passing on both databases). It stays as it is at that commit.

Release 1.1 changes the estimate pass's fetch schedule so that the RTL
meets `T = 8C + 32` cycles a block at every engine count from 15 to 24
(run estimate-1), writes each hand-off SDC to stand alone, and re-closes
both databases on the changed RTL. Run signoff-8 (`make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit 722823d) gave
**SIGNOFF PASS** for `lae-frozen` (28 checks) and `lae-eco` (29 checks).
Eleven of the twelve own scripts passed there; the view SDC check missed
2 ps on three shift-mode comparisons because of the Liberty that sign-off
times with, and passes on the same build since commit 6af77e9 (run
signoff-8). As before, two databases are handed over: the frozen database,
built by the flow from the RTL, and the ECO database, the frozen one closed
after the late kit update (banned SLVT flip-flops and four-input AOI and
OAI gates, M2 to M7 wire capacitance +8%). Both have the same outline
(217.782 by 143.91 um), pins, pin order and clock tree. The lock check
compares the specification's limits and the locked testbench (3 items)
and passes. No target stands in [signoff/pending](signoff/pending).

## Targets and results

Figures come from run signoff-8 at commit 722823d (the sign-off command on
both variants, the own scripts of `make signoff` and the bench), unless a
row names another run. Runs are recorded in [runs/](runs/).

| Target | Specification | Frozen | ECO | Run | Status |
|---|---|---|---|---|---|
| Estimate, `block_cycles` x `engines`, reads at 200 cycles | at most 1,920 | 128 x 15 = 1,920 | same RTL | bench `test=workload` | met |
| Estimate at every N from 15 to 24 (parameter runs) | `T = 8C + 32`, at most 1,920 / N | `T` exactly at N = 15, 16, 17, 18, 20, 24 (80.00 at 24) | same RTL | estimate-1, `make bench-param-all` | met |
| Propagate, cycles a block, reads at 200 cycles | at most 2.0 | 1.71 | same RTL | bench `test=workload` | met |
| Frame budget at 2160p60 (`frame_load_pct`) | at most 100% | 97.64% (row start-up 342) | same RTL | bench `test=workload` | met |
| Band commit latency | 13 cycles | assertion in every run | same RTL | bench | met |
| Standard cells | about 50,000 (ceiling 100,000) | 55,674 at N = 15 | 55,674 | signoff-8 | N set by run size-1 |
| Outline | 3:2 at 52% | 217.782 x 143.91 um, 52.01% | same | own targets check | met, fixed |
| Setup at SS, modes func and shift | 0 or better | +161.9 ps, +1,064 ps | +157.6 ps, +1,069 ps | signoff-8 | met |
| Hold at SS, TT and FF, both modes | 0 or better | +12.9 ps (FF) | +12.9 ps (FF) | signoff-8 | met |
| Clock-pin slew at TT | at most 60 ps | 41.4 ps | 42.1 ps | signoff-8 | met |
| Port registers from the mean arrival | within 30 ps | 19.2 ps | 20.2 ps | signoff-8 | met |
| Insertion delay of `clk` (mean) | reported | 228.3 / 164.6 / 129.4 ps at SS / TT / FF | within 0.2 ps | own targets check | |
| SLVT share | at most 35% of cells | 9.14% of 64,759 | 9.04% of 66,037 | own targets check | met |
| Static IR drop | at most 3% a rail | 1.45% (10.2 mV) | 1.45% (10.2 mV) | signoff-8 | met |
| Power of the workload | reported | 58.4 mW | 58.5 mW | signoff-8 | |
| DRC and LVS | no marker beyond a stock block's | pass | pass | signoff-8 | met |
| Routing layers | signals M1 to M7, power M8 and M9 | pass | pass | signoff-8 | met |
| M7 reservation | one in three tracks free | open in both LEFs | | own abstract check | met |
| Pin order | equal in both databases | 933 pins | equal | own pin-order check | met |
| View SDC standing alone | within 2 ps of sign-off at SS, TT, FF in both modes | 6 of 6 (1 with sign-off's Liberty) | 6 of 6 (2 with sign-off's Liberty) | own view SDC check | met |
| Scan | 16 chains within 10% | 867 to 868 flops | same | own floorplan check | met |
| Scan shift through every chain | pass | 16 chains, 13,881 flops | pass | own scan shift | met |
| No unknown control output after reset | pass | pass | same RTL | own four-state run | met |
| Banned instances after the ECO | 0 | 1,277 before | 0 | own banned check | met |
| Frozen instances left in place | at least 90% | | 98.03% of 64,769 | own moved check, signoff-8 | met |
| Coverage | 90% of lines and branches | 100%, 99.81% | same | signoff-8 | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | same | signoff-8 | met |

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
simulator and in Verilator, the mutant and coverage checks, the
constraints by mode, the flow from synthesis to GDS with its checks, the
late kit update and its ECO, and the hand-off views of both databases with
standalone constraints. The design review findings and the run that covers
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
- No test resets the core while the surround slots' count is ahead of the
  window's (R25); the locked testbench resets earlier in the pass.
- The rtl check leaves 442 of 43,109 compare points (441 on the ECO) to
  random cycles. All are products and wide sums, which synthesis builds
  from radix-4 digits or carry-save trees and the check's reader from
  arrays and adder chains (runs equiv-1 and signoff-8):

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
- With the kit's Liberty the view SDCs give up to 3.4 ps more slack than
  sign-off in mode shift, because sign-off times the clock gates' clock arc
  without its condition. The view SDC check takes those comparisons from a
  second session with sign-off's Liberty copies (run signoff-8).
- Row start-up at a read latency of 200 is 342 cycles on a row that is a
  multiple of 16 blocks at N = 15 and 507 at N = 20 and 24, because the last
  block of a row still reads the window slots of the next row's first
  groups. The frame budget keeps 2.35% of margin at N = 15.
- 4,369 hold buffers remain on the layout of run signoff-8. Functional
  hold buffers rose by 480 when the chains were first stitched after the
  tree (run scan-1); the cause was not proved.
- The ECO's timing repair leaves every unchanged cell locked, so it can
  only add buffers and size new cells. Setup at SS fell from +161.9 to
  +157.6 ps.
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
writes, runs `signoff run signoff/lae.toml --only lock,design,bench,coverage,mutants`,
takes the flow through detailed placement with its checks, runs the
floorplan check and its failure test, flushes every scan chain of the
placed netlist and shows four damaged netlists failing, proves the placed
netlist equal to the RTL, runs `signoff run --early` on the placed layout,
and runs the pin-order, kit-update and ECO check tests and the kit-update
check.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place` | the flow, one checkpoint a stage, in `build/flow/` |
| `make cts`, `route-global`, `route`, `final` | clock trees, scan re-stitch by leaf, routing, the final netlist and the GDS merge |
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
