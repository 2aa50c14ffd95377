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

The picture shows the placed design of run place-1: the window memories
stand on either side of the SAD array, the four band memories form two
facing pairs on the east side, and the AXI port logic fills the south band.

## Targets and results

Figures from commit ce0e01e (RTL of the last placement) unless a row says
otherwise. Runs are recorded in [runs/](runs/).

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Estimate, `block_cycles` x `engines` | at most 1,920 | 128 x 15 = 1,920 | bench workload | met |
| Propagate, cycles a block | at most 2.0 | 1.71 | bench workload | met |
| Band commit latency | 13 cycles | assertion in every bench run | bench | met |
| Row start-up (88% load at 240 blocks a row) | at most 171 cycles | 443 to 458 | bench workload | open (R10) |
| Standard cells | about 50,000 | 54,423 at N = 15 | place-1 | N set from size-1 |
| Outline | 3:2 at 52% | 215.9 x 143.4 um, 52.00% | place-1 | met |
| Placed setup WNS at SS | no worse than -62 ps | -27.0 ps (TNS -91.6 ps) | place-1 | met |
| Placed hold at SS | | +19.0 ps | place-1 | |
| SLVT share | at most 35% | 2.1% | size-1 | met |
| Scan | 16 chains within 10% | 15 x 895 on clk, 120 on pclk | place-1 | chain 15 open |
| M7 reservation | one in three tracks | 1,125 of 3,374 blocked | place-1 | met |
| Routing, clock tree, sign-off | SIGNOFF PASS | not run yet | | open |

The design is **not signed off**. It has been placed; the clock trees,
routing, GDS and the full sign-off run are the next work.

## What is closed and what is open

Closed: the specification and interface ([doc/](doc/)), the reference
model, the full RTL at N = 15, the testbench with its eleven runs, the
constraints by mode, and the flow through detailed placement with its
checks. The design review findings and where each is covered are in
[doc/design_review.rst](doc/design_review.rst).

Open:

- Row start-up is 443 to 458 cycles against the 171 that the 88% load
  allows at 240 blocks a row (finding R10).
- The `pclk` domain holds 120 flops, so chain 15 cannot be balanced with
  the fifteen `clk` chains of 895 without mixing clocks.
- The parameter runs at N = 15 and 24 (outside the sign-off bench) are
  slower than T on their narrow frames.
- Clock trees, routing, GDS, the hand-off views and the full sign-off.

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
