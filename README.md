# Brickfielder-LAE

Brickfielder-LAE is the lookahead preanalysis engine of a broadcast video
encoder, one instance per 2160p60 channel. It reads half-resolution luma
over AXI4, estimates an inter cost (coarse search and refinement on 15 SAD
engines) and an intra cost (four predictions scored by Hadamard SATD) for
every 8x8 block, propagates dependency cost backward across an eight-frame
window through an on-chip accumulator band, and returns a QP offset map and
per-frame sums and bit budgets to rate control. It is one hard block, `lae`,
on ASAP7 at 800 MHz with ten SRAM macros, 55,774 standard cells from
synthesis and 1,275 spare cells in its base layers. The same RTL gives two
more products, the derivative `lae24` with 24 SAD engines and the speed
grade `lae1g`, the base's function closed at 1 GHz.

The figures in this README are those of release 1.6 at commit 4adff23,
from runs signoff-14 and release-7, unless a figure names another run. Run
records are in [runs/](runs/), and the history of each release is in
[doc/release_notes.rst](doc/release_notes.rst).

![Placed layout](doc/images/lae_placed.png)

The placed base (run signoff-12, equal to release-5) has the coarse and
current memories on the west edge, the window memories either side of the
SAD array, the band memories as two facing pairs on the east side, and the
staging memories and AXI logic in the south band. The spare clusters are
the short rows in the gaps of a 15 um grid.

## Products

| Sign-off run | Configuration | Design file | Clock `clk` | Kit | Command | Build folder |
|---|---|---|---|---|---|---|
| `lae-frozen`, `lae-eco` | `signoff/lae.toml` (`frozen.toml`, `eco.toml`) | `design.json` | 1.25 ns | as released, the ECO on the late kit update | `make signoff` | `build/flow/`, `build/eco/` |
| `lae24` | `signoff/lae24.toml` | `design_lae24.json` (`LAE_ENGINES` = 24) | 1.25 ns | updated | `make PRODUCT=lae24 signoff` | `build/lae24/` |
| `lae1g` | `signoff/lae1g.toml` | `design_lae1g.json` (`LAE_1GHZ`) | 1.0 ns | updated | `make PRODUCT=lae1g signoff` | `build/lae1g/` |

Each configuration has its locked limits beside it (`lae.limits.toml`,
`lae24.limits.toml`, `lae1g.limits.toml`). The two newer products pin their
outlines and have no ECO variant.

## Targets and results

The base's figures are those of run release-5 (release 1.4, commit
8e9e61c), which runs signoff-14 and release-7 reproduced on byte-equal
layouts. The derivative's come from run signoff-13 and the speed grade's
from run signoff-14, both equal in release-7. A goal that differs from the
base's is named with its product, and an empty cell has no recorded figure.
Every target is met except the derivative's with drawn latencies.

| Target | Specification | Frozen | ECO | lae24 | lae1g |
|---|---|---|---|---|---|
| SIGNOFF verdict, release-7 | PASS | PASS, 29 checks | PASS, 30 | PASS, 29 | PASS, 29 |
| Own scripts, release-7 | pass | 18 of 18 (both databases) | | 12 of 12 | 14 of 14 |
| Estimate, `block_cycles` x `engines` | at most 1,920 | 128 x 15 = 1,920 (reads at 200 cycles) | same RTL | 80.00 x 24 = 1,920 (`engines` exactly 24) | 128 x 15 = 1,920 (reads at 250, exactly 15) |
| Estimate with read latencies drawn from 10 to 200 | lae24 at most 80.00 | 128.19 (reported) | same RTL | 79.80 (target's seed), missed for two of five seeds | |
| Estimate at N = 15 to 24 (run estimate-1) | `T = 8C + 32`, at most 1,920 / N | `T` exactly at N = 15, 16, 17, 18, 20, 24 (80.00 at 24) | same RTL | | |
| Propagate, cycles a block | at most 2.0 | 1.71 | same RTL | | 1.76 |
| Frame budget at 2160p60 (`frame_load_pct`) | at most 100% | 97.64% (row start-up 342) | same RTL | 63.15% (start-up 507, at most 550) | 97.94% of 800 MHz cycles, 78.35% at 1 GHz (at most 80%) |
| QP offset step (run round-1) | `-min(63, (strength * delta + 512) >> 10)` | in the RTL and the base, 55 edge blocks in `qp.case` | same RTL | | |
| Clock gating | every idle register and memory gated | 254 register gates, a gate for each of the ten memories, memory clock pins at enabled cycles only | same | memory clock pins at enabled cycles only | memory clock pins at enabled cycles only |
| Memories' own power at TT | at most 6.9 mW (base) | 4.871 mW | 4.877 mW | 6.321 mW | 5.596 mW |
| Standard-cell power at TT | at most 9.30 mW (base) | 8.885 mW | 8.972 mW | 10.406 mW | 11.446 mW |
| Power of the workload | at most 42.5 mW (base) | 39.76 mW | 39.85 mW | 42.73 mW | 49.54 mW |
| Standard cells from synthesis | about 50,000 (ceiling 100,000) | 55,774 at N = 15 (N set by run size-1) | | 62,603 (run size24-1) | 57,941 (first, 57,779 in run size1g-1) |
| Outline | 3:2 at 52% | 217.782 x 143.91 um, 52.03% at the start, fixed | same | 222.912 x 148.5 um, 52.00% | 217.836 x 144.99 um, 52.31% |
| Spare cells | 1 to 2% of the standard-cell area | 1.40% (143.25 um2) | 1.38% | 1.27% | 1.35% |
| Nearest spare of each kind | within 25 um of every standard cell | 22.14 um | 22.14 um | 21.84 um | 23.14 um |
| Setup at SS, func and shift | 0 or better | +73.7 ps, +1,080 ps | +65.2 ps, +1,080 ps | +70.4 ps, +1,066 ps | +29.0 ps, +786.5 ps |
| Hold at SS, TT and FF, both modes | 0 or better | +12.0 ps (FF) | +12.0 ps (FF) | +12.0 ps (FF) | +11.9 ps (FF) |
| Setup at SS, func, frozen database | at least +50 ps (guard for a kit update) | +73.7 ps | | | |
| Clock-pin slew at TT | at most 60 ps | 41.1 ps | 41.9 ps | 41.8 ps | 43.2 ps |
| Port registers from the mean arrival (own check within 30 ps) | within 5% of the period (62.5 ps at 1.25 ns) | 31.9 ps (own check 29.5 ps) | 32.7 ps (29.3) | 25.8 ps (24.3) | 19.9 ps (16.9) |
| Insertion delay of `clk` (mean) | reported | 232.1 / 166.7 / 129.8 ps at SS / TT / FF | within 0.2 ps | | |
| SLVT share | at most 35% of cells | 0.73% of 63,191 | 1.18% of 64,996 | 0.48% of 69,949 | 1.03% of 66,271 |
| Static IR drop | at most 3% a rail | 0.69% (4.85 mV) | 0.69% | 0.76% (5.35 mV) | 0.86% (5.99 mV) |
| Hold cells | at most 2,184 (half of release 1.1's), lae24 2,400 | 1,803 | 1,814 | 1,512 | 1,647 |
| Standard-cell leakage at TT | 30% below release 1.1 (121.1 uW), lae24 93 uW, lae1g 150 uW | 62.4 uW (-48.5%) | 68.5 uW (-43.4%) | 66.2 uW | 67.8 uW |
| Banned instances | 0 after the ECO and on the updated kit | 1,278 before | 0 | 0 | 0 |
| Frozen instances left in place | at least 90% | | 97.98% of 63,201 | | |
| DRC and LVS | no marker beyond a stock block's | pass | pass | pass | pass |
| Routing layers | signals M1 to M7, power M8 and M9 | pass | pass | pass | pass |
| M7 reservation | one in three tracks free | open in both LEFs | | open | open |
| Pin order | equal in every database | 933 pins | equal | 933, base's order | 933, base's order |
| View SDC standing alone | within 2 ps of sign-off at SS, TT, FF in both modes | 6 of 6 | 6 of 6 | pass | pass |
| Scan | 16 chains within 10% | 867 to 868 flops | same | | |
| Scan shift through every chain | pass | 16 chains, 13,881 flops | pass | 16 chains, 15,035 flops | 16 chains, 13,882 flops |
| No unknown control output after reset | pass | pass | same RTL | pass | pass |
| Equivalence | proved | placed netlist against the RTL | ECO netlist | placed netlist | placed netlist, changed modules |
| Coverage | 90% of lines and branches | 100% of 2,267 lines, 99.81% of 1,066 branches | same | 99.82%, 99.63% | 100%, 99.82% |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | same | 19 of 20 in control | 29 of 30, 19 of 20 |

Power is at TT on each product's own workload. The workload's power
includes the limits' fixed memory power for the drop analysis (26.0 mW,
and 32.5 mW scaled to 1 GHz for `lae1g`). The specification sets no power
goal in mW for the derivative. The sign-off command holds clock-pin slew to
60 ps at TT, because the SDC sets no slew limit on clock paths. The base's
table with the check behind each figure is in the release notes.

## Status

Closed: release-7 gave SIGNOFF PASS for `lae-frozen`, `lae-eco`, `lae24`
and `lae1g` under the release bars, with every own script passing. The
design review findings and the run that covers each are in
[doc/design_review.rst](doc/design_review.rst).

Open, each in full in the release notes (Status at release 1.6):

- Base memory clocks lead the register mean by 1.7 to 32.6 ps at FF,
  chosen on the placement estimate, which raised sign-off's clock skew
  from 29.7 to 52.8 ps (no limit applies).
- The own port-register check passes at 29.5 of 30 ps (band `current`
  registers 31 ps late), and the view SDC check at 1.99 of 2 ps, because
  sign-off times the clock gates from its own Liberty copies.
- `pclk`'s tree is uneven since release 1.3 (run trace-1), with capture
  registers up to 7 ps late.
- Spare flops are off the scan chains, so 7,950 stuck-at faults (about
  1.5%) are untestable (R36). AO22 replaces the banned AOI22 (R37).
- A change on metal layers is signed off only once `design.json`'s RTL and
  cases hold it, and only its failure on reach is tested.
- The rtl check leaves 437 of 43,120 compare points (439 on the ECO) on
  products and wide sums to random cycles (runs equiv-1, signoff-8).
- Control mutant 105 (`select_valid` stuck at 1) survives in every
  product, argued in run mutants-1 to change nothing at the ports.
- Row start-up at a latency of 200 is 342 cycles at N = 15 and 507 at
  N = 20 and 24, because a row's last block reads the next row's window.
- The threshold floor of 65 ps lost 8.5 ps to the kit update (+73.7 to
  +65.2 ps), and the ECO can only add buffers and size new cells.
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
- `lae24` takes 80.12 cycles a block at a latency of 10 (row start-up, run
  schedule-1) and 89.59 at 250, and with drawn latencies meets 80.00 for
  its target's seed (79.80) but misses for two of five seeds.
- `lae24`'s floorplan check sees the array's registers only, because
  synthesis drops the unit names of combinational cells.
- `lae1g`'s staging and band 2 and 3 memories are clocked 0.2 to 17.6 ps
  late at FF to keep their setup, and its memory inputs took 376 hold cells
  (150 in the base).
- In `lae1g` 27 of 256 band write-data pins keep a delay cell, and the
  loop keeps +69.3 ps.
- `lae1g`'s data mutant `pair_part` (29 of 30) times out in the sign-off
  proof and is proved by `make PRODUCT=lae1g mutant-equivalence`.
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
its failure case.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route-global`, `route`, `final` | the flow stages in `build/flow/` |
| `make signoff`, `views`, `early`, `picture` | sign-off, the hand-off views in `build/views/frozen/` and `eco/` (`VIEW_DATABASES` adds `metal`), early sign-off, the picture |
| `make eco-kit`, `eco-kit-check`, `eco` | the late kit update in `build/eco/kit/`, its check, the ECO |
| `make metal-synth`, `metal-patch`, `metal-eco`, `metal-equivalence`, `metal-patch-test` | a change on metal layers (`METAL_CHANGE`, `METAL_SCOPE`), and a test that derives release 1.2's QP step (`metal/tests/qp_truncate.patch`) and fails it with a reach of 1 um |
| `make scan-shift`, `fourstate`, `check-targets`, `check-abstract`, `check-floorplan`, `check-pin-order`, `check-view-sdc`, `eco-banned-check`, `eco-moved-check`, `PRODUCT=lae24 banned-check` | the own scripts, each with a `-fault` or `-test` target |
| `make report-hold-buffers`, `report-hold-shift`, `report-power`, `report-spares`, `memory-use` | hold cells, power, spares and memory enables, with `eco-` forms and `-test` or `-fault` targets |
| `make equivalence`, `gate-enable-proof`, `PRODUCT=lae1g rtl-forms-check`, `mutant-equivalence`, `constraints-check` | the placed netlist against the RTL, the memory gates, and the speed grade's RTL forms, mutant and constraints, all but the first with a `-fault` target (`gate-enable-fault`) |
| `make bench`, `bench-param`, `bench-verilator`, `bench-random`, `bench-netlist`, `bench-param-all`, `bench-param-latency`, `bench-param-narrow`, `bench-workload-latencies`, `bench-reset-ahead`, `bench-reset-status` | the testbench runs, including a netlist (`NETLIST_BENCH`, `NETLIST_CASES`), N = 15, 16, 17, 18, 20 and 24, latencies drawn from 10 to 200, and STATUS during a reset of 8 `clk` cycles and 2 `pclk` periods at 1 GHz, with `-fault` targets |

## Releases

| Release | Commit | Runs | Products |
|---|---|---|---|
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
