# Brickfielder-LAE

Brickfielder-LAE is the lookahead preanalysis engine of a broadcast video
encoder, one instance per 2160p60 channel. It reads half-resolution luma
over AXI4, estimates an inter cost (coarse search and refinement on 15 SAD
engines) and an intra cost (four predictions scored by Hadamard SATD) for
every 8x8 block, propagates dependency cost backward across an eight-frame
window through an on-chip accumulator band, and returns a QP offset map and
per-frame sums and bit budgets to rate control. It is one hard block, `lae`,
on ASAP7 at 800 MHz with ten SRAM macros and 55,573 standard cells.

![Placed layout](doc/images/lae_placed.png)

The picture shows the placed design of run signoff-6: the coarse and
current memories on the west edge, the window memories on either side of
the SAD array, the four band memories as two facing pairs on the east side,
and the staging memories and the AXI port logic in the south band.

## Status

**Release 1.0 is at commit f5c04e0.** Its run, release-1 (`make signoff
SIGNOFF_FLAGS=--release` on a clean clone of f5c04e0), gave SIGNOFF PASS
for `lae-frozen` (29 checks, lock and record included) and `lae-eco` (30
checks) under the release bars, and every own script passed on both
databases. Its figures equal those of run signoff-6 below. Two databases are
handed over: the frozen database, built by the flow from the frozen RTL,
and the ECO database, the frozen one closed after the late kit update
(banned SLVT flip-flops and four-input AOI and OAI gates, M2 to M7 wire
capacitance +8%). Both have the same outline, pins, pin order and clock
tree.

Run signoff-6 (`make signoff SIGNOFF_FLAGS=--record` on a clean clone of
commit 4449380) gave **SIGNOFF PASS** for both variants, `lae-frozen` (27
checks) and `lae-eco` (28 checks), and every own script passed on both.
The lock check has no reference in a clone and passes in the project's own
checkout. The RTL changed after the first sign-off only for the faults of
the design review's C-rows (the fetch unit's reads in flight, C1); the
outline stays at 217.782 by 143.91 um. The targets that the command does
not judge and that are not met stand in [signoff/pending](signoff/pending).

## Targets and results

Figures come from run signoff-6 at commit 4449380 (the sign-off command on
both variants, the own scripts of `make signoff` and the bench), unless a
row names another run. Runs are recorded in [runs/](runs/).

| Target | Specification | Frozen | ECO | Run | Status |
|---|---|---|---|---|---|
| Estimate, `block_cycles` x `engines`, reads at 200 cycles | at most 1,920 | 128 x 15 = 1,920 | same RTL | bench `test=workload` | met |
| Propagate, cycles a block, reads at 200 cycles | at most 2.0 | 1.71 | same RTL | bench `test=workload` | met |
| Frame budget at 2160p60 (`frame_load_pct`) | at most 100% | 97.64% (row start-up 342) | same RTL | bench `test=workload` | met |
| Band commit latency | 13 cycles | assertion in every run | same RTL | bench | met |
| Standard cells | about 50,000 (ceiling 100,000) | 55,573 at N = 15 | 55,573 | signoff-6 | N set by run size-1 |
| Outline | 3:2 at 52% | 217.782 x 143.91 um, 52.01% | same | signoff-6, own targets check | met, fixed |
| Setup at SS, modes func and shift | 0 or better | +37.4 ps, +1,068 ps | +24.5 ps, +1,072 ps | signoff-6 | met |
| Hold at SS, TT and FF, both modes | 0 or better | +12.7 ps (FF) | +12.7 ps (FF) | signoff-6 | met |
| Clock-pin slew at TT | at most 60 ps | 39.4 ps | 39.9 ps | signoff-6 | met |
| Port registers from the mean arrival | within 30 ps | 17.5 ps | 18.0 ps | signoff-6 | met |
| Insertion delay of `clk` (mean) | reported | 220.7 / 159.4 / 124.4 ps at SS / TT / FF | within 0.2 ps | own targets check | |
| SLVT share | at most 35% of cells | 9.59% of 64,126 | 9.59% of 65,428 | own targets check | met |
| Static IR drop | at most 3% a rail | 1.45% (10.2 mV) | 1.45% (10.2 mV) | signoff-6 | met |
| Power of the workload | reported | 58.4 mW | 58.5 mW | signoff-6 | |
| DRC and LVS | no marker beyond a stock block's | pass | pass | signoff-6 | met |
| Routing layers | signals M1 to M7, power M8 and M9 | pass | pass | signoff-6 | met |
| M7 reservation | one in three tracks free | open in both LEFs | | own abstract check | met |
| Pin order | equal in both databases | 933 pins | equal | own pin-order check | met |
| Scan | 16 chains within 10% | 868 to 869 flops | same | own floorplan check | met |
| Scan shift through every chain | pass | 16 chains, 13,930 flops | pass | own scan shift | met |
| No unknown control output after reset | pass | pass | same RTL | own four-state run | met |
| Banned instances after the ECO | 0 | 1,302 before | 0 | own banned check | met |
| Frozen instances left in place | at least 90% | | 97.97% of 64,136 | own moved check, signoff-6 | met |
| Coverage | 90% of lines and branches | 100%, 99.81% | same | signoff-6 | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | same | signoff-6 | met |
| Estimate at N = 24 (parameter run) | at most 80 cycles a block | 92.4 at latency 200 | | `make bench-param` | open |

The design is one level, so flat timing across a hierarchy does not apply.
The SDC sets no slew limit on clock paths, so no own clock-path slew
measurement is made; the sign-off command holds clock-pin slew to 60 ps at
TT. Timing and drop through the memories rest on their one typical view and
are estimates. The kit-update scripts are in [eco/](eco/) (`make eco-kit`,
checked by `make eco-kit-check`), and the ECO itself is `make eco`.

## What is closed and what is open

Closed: the specification and interface ([doc/](doc/)), the reference
model, the full RTL at N = 15, the testbench with its twelve runs in the
project's simulator and in Verilator, the mutant and coverage checks, the
constraints by mode, the flow from synthesis to GDS with its checks, the
late kit update and its ECO, and the hand-off views of both databases. The
design review findings and the run that covers each are in
[doc/design_review.rst](doc/design_review.rst).

Open:

- At N = 24 the parameter run takes 92.4 cycles a block at a read latency
  of 200 and 85.0 at 10, against 80. The shortfall is the same at a latency
  of 1, so it is not the reads in flight. The delivered N = 15 is met.
- The rtl check leaves 432 of 43,256 compare points (438 on the ECO) to
  random cycles. All are products and wide sums, which synthesis builds
  from radix-4 digits or carry-save trees and the check's reader from
  arrays and adder chains (run equiv-1):

  | Registers | Points | Logic |
  |---|---|---|
  | `u_prop` bank `g_queue.entry` and `current` | 281 | 16 x 7 product of the amount and a weight |
  | `u_prop.u_amount` `s4_*`, `s7_*` | 62 | 8 x 8 to 9 x 7 partial products |
  | `u_sad.u_intra.predict_q` | 59 | planar prediction, two products in a sum |
  | `u_sad.u_intra.top_sum`, `left_sum` | 18 | sums of eight pixels |
  | `u_sad.u_rate.product_q` | 16 | 8 x 8 product of lambda and a distance |

  The project's equivalence proof covers the placed netlist against the
  RTL and the sign-off equiv check the final netlist against the
  synthesized one; no single proof compares the RTL with the final netlist.
- Two mutants survive. Mutant 29 takes `!pair_part` out of the 4 KB split
  of `lae_fetch_current`, which is equivalent because the second part of a
  split row starts a page (run signoff-6); the split itself is now covered
  by a case whose rows start in a page's last beat. Mutant 105,
  `select_valid` of the rate unit stuck at 1, is argued in
  runs/mutants-1.rst to change nothing at the ports.
- Row start-up at a read latency of 200 is 342 cycles on a row that is a
  multiple of 16 blocks, because the last block of a row still reads the
  window slots of the next row's first groups. The frame budget keeps 2.35%
  of margin with it.
- 4,523 hold buffers remain on the signed-off RTL's layout of run scan-1
  (532 on scan inputs). Functional hold buffers rose by 480 when the chains
  were stitched after the tree; the cause was not proved.
- The ECO's timing repair leaves every unchanged cell locked, so it can
  only add buffers and size new cells. Setup at SS fell from +37.4 to
  +24.5 ps.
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
| `make views` | hand-off views of both databases in `build/views/frozen/` and `build/views/eco/`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC, pin order |
| `make signoff` | both databases to GDS, the views, the sign-off command on both variants and the own scripts on both |
| `make scan-shift`, `fourstate`, `check-targets`, `check-abstract`, `check-floorplan`, `check-pin-order` | the own scripts, each with a failure test (`scan-shift-fault`, `fourstate-fault`, `check-targets-test`, `check-abstract-test`, `check-floorplan-test`, `check-pin-order-test`) |
| `make eco-banned-check`, `eco-moved-check`, `eco-equivalence`, `eco-scan-shift`, `eco-check-targets` | the own scripts on the ECO database (tests `eco-banned-check-test`, `eco-moved-check-test`) |
| `make picture` | the layout picture |
| `make bench`, `bench-param`, `bench-fault` | the testbench in the project's simulator |
| `make bench-verilator`, `bench-random` | the testbench in Verilator, from reset and from random start states |
| `make equivalence` | equivalence of the placed netlist and the RTL |
| `make early` | early sign-off on the placed layout |

Required: the machine's `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD for pictures and the own
layout checks, KLayout's Python module for the GDS merge, Verilator, Yosys,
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
