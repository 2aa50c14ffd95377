# Brickfielder-LAE

Brickfielder-LAE is the lookahead preanalysis engine of a broadcast video
encoder, one instance per 2160p60 channel. It reads half-resolution luma
over AXI4, estimates an inter cost (coarse search and refinement on 15 SAD
engines) and an intra cost (four predictions scored by Hadamard SATD) for
every 8x8 block, propagates dependency cost backward across an eight-frame
window through an on-chip accumulator band, and returns a QP offset map and
per-frame sums and bit budgets to rate control. It is one hard block, `lae`,
on ASAP7 at 800 MHz with ten SRAM macros and about 54,000 standard cells.

![Placed layout](doc/images/lae_placed.png)

The picture shows the placed design of run route-2: the window memories
stand on either side of the SAD array, the four band memories form two
facing pairs on the east side, and the AXI port logic fills the south band.

## Targets and results

Figures are from commit a04c664 (run route-2 and the bench at that
commit) unless a row names another run. Runs are recorded in
[runs/](runs/). Layout figures are the layout tool's own, not sign-off's.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Estimate, `block_cycles` x `engines` | at most 1,920 | 128 x 15 = 1,920 | bench `test=workload` | met |
| Propagate, cycles a block | at most 2.0 | 1.71 | bench `test=workload` | met |
| Band commit latency | 13 cycles | assertion in every bench run | bench | met |
| Row start-up (88% load at 240 blocks a row) | at most 171 cycles | 436 | bench `test=workload` | open (R10) |
| Estimate at N = 24 (parameter run) | at most 80 cycles a block | 85.6 | `make bench-param` | open |
| Standard cells | about 50,000 | 54,341 at N = 15 | route-2 | N set by size-1 |
| Outline | 3:2 at 52% | 216.5 x 143.1 um, 52.00% | route-2 | met |
| Placed setup WNS at SS | no worse than -62 ps | -43.9 ps (TNS -95.8 ps) | route-2 | met |
| Routed setup WNS at SS | 0 or better | +28.5 ps | route-2 | met (not sign-off) |
| Routed hold at FF | 0 or better | +10.7 ps | route-2 | met (not sign-off) |
| Clock-pin slew at TT | at most 60 ps | 42.8 ps | route-2 | met (not sign-off) |
| Port registers from the mean arrival | within 30 ps | all | route-2 | met (not sign-off) |
| Router and antenna violations | none | 0 and 0 | route-2 | met |
| SLVT share | at most 35% | 2.1% | size-1 | met |
| Scan | 16 chains within 10% | 15 x 897 on clk, 120 on pclk | route-2 | chain 15 open |
| M7 reservation | one in three tracks | 1,128 of 3,383 blocked | route-2 | met |
| Sign-off | SIGNOFF PASS | lock, design, bench, mutants pass; the rest not run | CI | open |

The design is **not signed off**. Placement, the clock trees and routing
run clean, but the full sign-off, IR drop, the GDS merge, the hand-off
views and the project's own sign-off scripts are the next work.

## What is closed and what is open

Closed: the specification and interface ([doc/](doc/)), the reference
model, the full RTL at N = 15, the testbench with its eleven runs (which
also pass from random starts), the mutant check, the constraints by mode,
and the flow through detailed routing with its checks. The design review
findings and the run that covers each are in
[doc/design_review.rst](doc/design_review.rst).

Open:

- Row start-up is 436 cycles against the 171 that the 88% load allows at
  240 blocks a row (finding R10).
- At N = 24 the parameter run takes 85.6 cycles a block against 80. The
  fetch unit does not keep the SAD array fed there. The planned N = 15 is met.
- The `pclk` domain holds 120 flops, so chain 15 cannot be balanced with
  the fifteen `clk` chains of 897 without mixing clocks.
- In mode `shift` the reset pins reach the port outputs through the test
  bypass. Their `set_max_delay` of 1.25 ns then fails once the 4 ns output
  delay is taken off (seen on a scratch layout). The constraint must be
  rewritten.
- The specification's limits file plans `cells = 100000`, while the
  statement of work plans about 50,000. The size check passes either way.
- Three mutants survive. Each is argued in runs/mutants-1.rst
  to change nothing at the ports.
- Full sign-off, GDS, IR drop, hand-off views, scan shift simulation.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
model's self-test, checks that the committed cases are what the generator
writes, runs `signoff run signoff/lae.toml --only lock,design,bench,mutants`,
takes the flow through detailed placement with its checks, runs the
floorplan check and its failure test, proves the placed netlist equal to
the RTL, and runs `signoff run --early` on the placed layout.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place` | the flow, one checkpoint a stage, in `build/flow/` |
| `make cts`, `route-global`, `route` | clock trees, global and detailed routing (not in CI) |
| `make picture` | the layout picture |
| `make bench`, `bench-param`, `bench-fault` | the testbench in Verilator |
| `make equivalence` | equivalence of the placed netlist and the RTL |
| `make early` | early sign-off on the placed layout |

Required: the machine's `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD for the pictures, Verilator,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` may be a link to a cache folder; everything in it is rebuilt from
the committed files.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, generated cases, parameter, four-state and fault tests |
| `model/` | reference model and case generator |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/`, `scripts/` | layout scripts and the floorplan check |
| `tools/` | tool-specific scripts and command lines |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, unit interfaces, integration notes, design review |
| `runs/` | run table and records |
