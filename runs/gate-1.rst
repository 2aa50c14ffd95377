Runs gate-1 to gate-4: the memory clock gates in the tree stage
===============================================================

Each memory's clock now passes its own gate (specification, Clocks and
modes). These runs built the layout from the gated RTL, `make final
report-hold-buffers` in one build folder, each from the previous one's
settings with the changes named below, before any sign-off (review
finding R38). Figures are the flow's own: leads are a memory's clock
arrival minus the mean arrival at the registers, at the tree stage on
placement estimates (``cts_timing.txt``) and after detailed routing on
extracted wires (``route_detail_timing.txt``), negative when the memory is
ahead; hold cells are from the hold-buffer report.

========  ===========================================  ========  ========  ======  =========
Run       Change                                       Setup SS  Hold FF   Hold    Memory
                                                       (ps)      (ps)      cells   inputs
========  ===========================================  ========  ========  ======  =========
gate-1    gate hung on the tree; the pin buffer takes  +109.9    +10.3     2,164   528
          the master of the nearest leaf (BUFx4 at
          seven memories)
gate-2    pin buffer BUFx8                             +44.7     +10.9     2,135   450
gate-3    gate on its buffer's site as LVT ICGx2;      +47.5     +12.1     2,176   373
          lowest level at the lead; tree-stage setup
          repair of failing paths with few cells
gate-4    highest level where no level reaches the     +90.8     +12.0     1,803   150
          lead; port budgets chosen with wires; route
          setup margins 60 and 50 ps
========  ===========================================  ========  ========  ======  =========

What each run showed:

* gate-1: the gate alone would drive the pin at about 203 ps at TT (R38),
  so a buffer stands beside the pin; with the nearest leaf's BUFx4 the
  routed clock slew at seven memory pins was 65 to 68 ps at SS. The band
  memories 2 and 3 came 20.3 and 21.4 ps after the register mean at FF.
* gate-2: BUFx8 brought the pin slew to 36 to 38 ps at SS. The legalizer
  had put band memory 2's gate 15 um from its buffer, whose wire the weak
  gate drove (35.4 ps for the gate at FF against 21.6 at band memory 0).
  Worst setup at SS was a band memory's read-modify-write path into its own
  ``wd_in``, behind a hold cell on that pin (HB3xp67, 138 ps).
* gate-3: each gate 0.27 to 0.65 um from its buffer. The band memories'
  candidate levels read the same on the placement estimate (level 1 +6.3 ps,
  level 2 +6.6 ps at band memory 2), so the lowest was taken, and they came
  +2 to +7.5 ps after the mean, routed: 301 of the 373 memory-input hold
  cells. Worst setup: the 40-bit address adder into
  ``u_fetch.u_current.pair_addr[39]``, +47.5 ps.
* gate-4: the band memories hung on the higher level came 1.7 to 8.0 ps
  ahead, routed; input-port hold cells fell from 568 to 318 once the port
  budgets' reference register was chosen with wires.

gate-4 by memory (routed at SS and FF; slacks in ps on extracted wires;
memory-input hold cells by memory from the hold-buffer report)::

  memory                 lead placement  lead routed   enable setup       enable  input   input   hold
                         SS      FF      SS      FF    SS     TT     FF   hold FF setup SS hold FF cells
  u_fetch.u_stage_mem0   -38.2   -14.3   -41.5   -18.5 225.6  512.6  671.4  181.3  189.3   31.3      0
  u_fetch.u_stage_mem1   -39.0   -15.1   -42.4   -19.3 282.6  549.2  695.6  156.7  220.2   33.3      0
  u_prop.u_band_mem0     -29.4    -5.6   -30.6    -7.7 245.7  543.6  715.1  155.8  116.6   20.5     13
  u_prop.u_band_mem1     -29.6    -6.0   -30.9    -8.0 205.4  528.0  707.2  172.8  116.9   22.1     12
  u_prop.u_band_mem2     -24.7    -1.2   -25.1    -2.2 253.6  550.3  713.4  141.0  146.5   20.5      9
  u_prop.u_band_mem3     -23.7    -0.5   -24.3    -1.7 234.4  546.5  702.0  167.7  134.2   24.2     14
  u_sad.u_coarse_mem     -55.0   -32.4   -55.0   -32.6 681.4  845.3  940.1  195.3  400.6   36.8      0
  u_sad.u_cur_mem        -43.3   -21.0   -42.2   -19.9 690.7  855.2  949.1  155.4  316.8   20.2     35
  u_sad.u_win_mem0       -45.3   -23.1   -43.2   -21.0 600.2  796.7  911.6  190.5  592.0   20.4     40
  u_sad.u_win_mem1       -48.4   -26.0   -46.7   -24.6 598.0  795.5  911.3  191.4  593.5   21.2     27

All ten memories hang two levels up the tree, the stage's present stop, so
none hangs higher than before. Every gate's enable keeps 205 ps of setup at
SS or more: the enables are the memories' ``ce`` signals, whose paths end
well ahead of the gate, and no enable had to be computed a cycle ahead.
The memory clock pins' slew at TT is 24.7 to 26.0 ps (limit 60).

Hold cells of gate-4 by class: memory inputs 150, input ports other than
scan 318 (``m_axi_rdata`` 244, ``desc_data`` 48), scan inputs 28,
registers across a clock gate 566, registers across leaves 242, scan
across a gate 117, scan across leaves 378, scan on one leaf 4: 1,803.

Not done here: these are the flow's timers; sign-off's figures are in the
record run of release 1.4. The gate-2 and gate-3 databases were not kept.
