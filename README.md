# Brickfielder-LAE

Brickfielder-LAE is the lookahead preanalysis engine of a broadcast video
encoder, one instance per 2160p60 channel. It reads half-resolution luma
over AXI4, estimates an inter cost (coarse search and refinement on 15 SAD
engines) and an intra cost (four predictions scored by Hadamard SATD) for
every 8x8 block, propagates dependency cost backward across an eight-frame
window through an on-chip accumulator band, and returns a QP offset map and
per-frame sums and bit budgets to rate control. It is one hard block, `lae`,
on ASAP7 at 800 MHz with ten SRAM macros and 55,572 standard cells.

![Placed layout](doc/images/lae_placed.png)

The picture shows the placed design of run route-7: the coarse and current
memories on the west edge, the window memories on either side of the SAD
array, the four band memories as two facing pairs on the east side, and
the staging memories and the AXI port logic in the south band.

## Status

The RTL is frozen at commit 6e8b1d1 with `ENGINES` = 15, and the outline
is fixed at 217.782 by 143.91 um (3:2 at 52% of the frozen netlist). From
then on an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit message.

Run signoff-5 (`make signoff` on a clean clone of commit 4b8c898) gave
**SIGNOFF PASS** from the sign-off command, with 27 checks passed and
every own script passing. The lock check had no reference in the clone
and passes in the project's own checkout. The design is **signed off** at
commit 4b8c898; later commits change only documents. The targets that the command does not
judge and that are not met stand in [signoff/pending](signoff/pending).

## Targets and results

Figures come from run signoff-5 (the sign-off command and the own scripts
of `make signoff`) and from the bench at commit 4b8c898, unless a row names
another run. Run signoff-4 at commit 872c457 gave the same layout figures.
Runs are recorded in [runs/](runs/).

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Estimate, `block_cycles` x `engines` | at most 1,920 | 128 x 15 = 1,920 | bench `test=workload` | met |
| Propagate, cycles a block | at most 2.0 | 1.71 | bench `test=workload` | met |
| Band commit latency | 13 cycles | assertion in every bench run | bench | met |
| Row start-up (88% load at 240 blocks a row) | at most 171 cycles | 168 (152 on a 16-block row) | bench `test=workload` | met |
| Standard cells | about 50,000 | 55,572 at N = 15 | signoff-5 | N set by run size-1 |
| Outline | 3:2 at 52% | 217.782 x 143.91 um, 52.00% | signoff-5, own targets check | met, fixed |
| Setup at SS, modes func and shift | 0 or better | +47.6 ps in func, +1,081 ps in shift | signoff-5 | met |
| Hold at SS, TT and FF, both modes | 0 or better | +11.5 ps (FF), both modes | signoff-5 | met |
| Clock-pin slew at TT | at most 60 ps | 42.4 ps | signoff-5 | met |
| Port registers from the mean arrival | within 30 ps at every corner | 20.6 ps worst (`clk`, SS) | signoff-5, own targets check | met |
| Insertion delay of `clk` (mean) | reported | 217.5 ps at SS, 157.3 at TT, 123.1 at FF | own targets check | |
| SLVT share | at most 35% of cells | 8.68% of 70,052 | own targets check | met |
| Static IR drop | at most 3% a rail | 1.45% (10.2 mV) | signoff-5 | met |
| Power of the workload | reported | 58.8 mW | signoff-5 | |
| DRC and LVS | no marker beyond a stock block's | pass | signoff-5 | met |
| Routing layers | signals M1 to M7, power M8 and M9 | pass | signoff-5 | met |
| M7 reservation | one in three tracks free | 1,135 of 3,403 kept free, open in the LEF | signoff-5, own abstract check | met |
| Scan | 16 chains within 10% | 868 to 869 flops | signoff-5, own floorplan check | met |
| Scan shift through every chain | pass | 16 chains, 13,894 flops | own scan shift | met |
| No unknown control output after reset | pass | pass | own four-state run | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.81% of branches | signoff-5 | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | signoff-5 | met |
| Estimate at N = 24 (parameter run) | at most 80 cycles a block | 85.1 | `make bench-param` | open |

The design is one level, so flat timing across a hierarchy does not apply.
The SDC sets no slew limit on clock paths, so no own clock-path slew
measurement is made; the sign-off command holds clock-pin slew to 60 ps at
TT. Timing through the memories rests on their one typical view and is an
estimate.

## What is closed and what is open

Closed: the specification and interface ([doc/](doc/)), the reference
model, the full RTL at N = 15, the testbench with its twelve runs, the
mutant and coverage checks, the constraints by mode, and the flow from
synthesis to GDS with its checks and hand-off views. The design review
findings and the run that covers each are in
[doc/design_review.rst](doc/design_review.rst).

Open:

- At N = 24 the parameter run takes 85.1 cycles a block against 80. The
  fetch unit does not keep the SAD array fed there. The planned N = 15 is met.
- Row start-up is 168 cycles in the bench's workload figure, which blends a
  16-block and an 8-block pass, so the margin to 171 is small. At an AXI
  latency of 30 cycles a 16-block row takes 274 cycles.
- One control mutant survives (19 of 20 caught, runs mutants-2 and
  signoff-5): 105,
  `select_valid` of the rate unit stuck at 1, argued in runs/mutants-1.rst
  to change nothing at the ports.
- Hold repair adds about 10,500 buffers, most of them on scan inputs,
  where a flop's output feeds the next flop's scan input directly. Chains
  are stitched by location before the clock tree is built.
- Hold at FF leaves 11.5 ps, on the memories' write data, in the block
  alone. Run signoff-3 missed there by 5.1 ps when the
  routed repair round was undone, so this margin is worth watching in chip
  timing.
- Scan chain 15 crosses from `pclk` to `clk` through a lockup latch, so the
  tester must keep the two clocks' rising edges within 4 ns. The sign-off
  crossings check does not search mode shift, so that crossing rests on the
  scan shift simulation and the latch's timing.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
model's self-test, checks that the committed cases are what the generator
writes, runs `signoff run signoff/lae.toml --only lock,design,bench,coverage,mutants`,
takes the flow through detailed placement with its checks, runs the
floorplan check and its failure test, flushes every scan chain of the
placed netlist and shows four damaged netlists failing, proves the placed
netlist equal to the RTL, and runs `signoff run --early` on the placed
layout.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place` | the flow, one checkpoint a stage, in `build/flow/` |
| `make cts`, `route-global`, `route`, `final` | clock trees, routing, the final netlist and the GDS merge |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC |
| `make signoff` | the flow to GDS, the views, the sign-off command and the own scripts |
| `make scan-shift`, `fourstate`, `check-targets`, `check-abstract`, `check-floorplan` | the own scripts, each with a failure test (`scan-shift-fault`, `fourstate-fault`, `check-targets-test`, `check-abstract-test`, `check-floorplan-test`) |
| `make picture` | the layout picture |
| `make bench`, `bench-param`, `bench-fault` | the testbench in Verilator |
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
