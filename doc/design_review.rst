Design review
=============

The plan was reviewed twice before the RTL, by reviewers who had only the
requirements and the plan. The first round found R1 to R13 and the plan was
fixed as shown. The second round found S1 to S4 in the fixed plan. After
the first sign-off, a review of the signed-off design as a hand-off found
C1 to C6, and the change of the fetch unit that C1 needed was reviewed
before its RTL by a reviewer who had only the requirements and the changed
plan (R14 to R20). The change of the estimate pass's fetch schedule that
the parameter run at N = 24 needed was reviewed the same way (R21 to
R27). Each row names the test or run that covers it. Runs are named as the testbench names
them (``test=NAME``); assertions are named by their label in the RTL.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 40 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Twelve coarse and three refinement row sets fill all 120 cycles at
       N = 16, but the first refinement read needs the coarse minimum, so a
       block takes 122 to 126 cycles. The same holds at N = 15, 17, 20, 24.
     - ``C = floor(B/8) - 4`` coarse row sets, a turnaround of at most 8
       cycles, three refinement row sets (specification, Search size).
     - ``test=workload`` figure ``block_cycles`` (128 at N = 15); the
       parameter runs at N = 15, 16, 17, 18, 20 and 24
       (``make bench-param-all``), which give ``T`` at each (run
       estimate-1, after R21 to R27).
   * - R2
     - high
     - The coarse ring needs 32 reads for 8 rows at arbitrary offsets in 24
       cycles, and at N = 24 the coarse port is over-full.
     - The coarse sweep starts on a word boundary (3 or 4 reads a row) and
       the ring loads during turnaround and refinement.
     - The parameter runs at N = 15 and 24; the ring-load assertion of
       ``lae_sad``, live in every run.
   * - R3
     - high
     - A refinement start 10 to 15 pixels into a group needs three groups,
       two from one memory.
     - Each refinement row starts at most ``25 - N`` pixels into a group,
       nearest to the centred start (specification, Refinement).
     - ``test=functional`` and ``test=stress`` (``align`` case against the
       model); the one-read-a-row assertion of ``lae_sad``.
   * - R4
     - high
     - Retiring and filling band rows adds 60 port cycles per 480 blocks, so
       propagation takes 2.125 cycles a block.
     - Valid flag per band word, rows start empty, first update writes
       without a read, drain in freed read slots, forwarding saves reads.
     - ``test=workload`` figure ``propagate_cycles_per_block`` (1.71) on a
       pan and on random vectors; the 13-cycle commit assertion of
       ``lae_prop_bank``.
   * - R5
     - medium
     - A black block has all SATDs 0, so intra is 0 and both tables are read
       at 0.
     - Every cost has a rate term of at least 1; the propagate and QP passes
       also take ``max(intra, 1)``.
     - ``test=functional`` (``flat`` case against the model).
   * - R6
     - high
     - With synchronous resets behind a synchronizer, handshake outputs keep
       their values for two or three cycles after the reset pin falls.
     - Superseded by S2: the ports close through their port registers from
       the synchronized reset, and the logic resets one cycle later. A
       descriptor word accepted before that is lost with its pass, as the
       interface states.
     - ``test=core_reset``, ``test=reset_core`` and ``test=reset_both``, with
       descriptor accounting and the AXI protocol checker.
   * - R7
     - high
     - A clock gate closed by a reset enable stops the registers behind it
       before they see the reset.
     - Every clock gate is open while its domain is in reset.
     - ``make fourstate`` (no control output unknown after reset); every
       bench run from random starts (``make bench-random``).
   * - R8
     - medium
     - A 210 by 140 um core is 48% utilization; at 52% the window columns
       leave a 9 um south band.
     - The outline is derived at exactly 52% from the first synthesis; the
       south band is at least 40 um.
     - Floorplan run record and the floorplan check script.
   * - R9
     - low
     - Reading the current row every cycle needs 148 port cycles a block.
     - The current and coarse blocks are held in registers.
     - Covered by the workload figure of R1.
   * - R10
     - low
     - A full window refetch at a row start exceeds the start-up time that
       the 88% load leaves (171 cycles at 240 blocks a row).
     - A row starts with groups -2 to 1 as two pairs, each written to both
       window memories in one cycle, the second from window row 14. Blocks
       0 and 1 start once rows 14 to 51 are written, and every block waits
       only for the groups that its search can reach (specification,
       Reference window and Throughput).
     - ``test=workload`` figure ``row_startup_cycles``: 168 cycles, within
       the 171 allowed, which a goal of the sign-off configuration holds. It compares rows of 16 and 8 blocks, whose start-ups
       are 152 and 88 cycles; 240 blocks behave as 16. The assertion
       ``window_read_in_reach`` of ``lae_sad`` checks every refinement read
       against the groups that the fetch unit waits for.
   * - R11
     - low
     - A core reset alone clears the core's configuration while the APB
       registers keep the old values.
     - The core requests the whole configuration after its reset.
     - ``test=core_reset`` (the case is run again after the reset without
       writing the registers).
   * - R12
     - low
     - Block row 0's surround reaches above the frame, and edge vectors point
       outside it.
     - Fetch addresses clamp to the frame; band targets outside it are
       dropped.
     - ``test=functional`` and ``test=backpressure`` (``edges`` case against
       the model).
   * - R13
     - low
     - A pass can read an array that the previous pass is still writing.
     - A pass ends only when its writes are answered, and the next
       descriptor is accepted only after its status word.
     - ``test=chain`` (``chain`` case with slow write responses).

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 40 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - With vectors of up to 28 rows, a crafted pattern leaves no free read
       slots, and row ``r + 16`` overwrites row ``r`` before it has been
       drained.
     - The engine accepts source row ``s`` only when band row ``s - 12`` has
       been drained. Vectors are clamped to 25 rows, so rows from ``s - 4``
       to ``s + 4`` can be targeted.
     - ``test=chain`` and ``test=stress`` (``band`` case with the stress
       pattern) against the model; the undrained-overwrite assertion of
       ``lae_prop_bank``.
   * - S2
     - high
     - An output gated by the raw reset pin can fall inside the neighbour's
       setup window, so it sees half a handshake.
     - No path runs from a raw reset pin to an output. The ports close
       through their port registers from the second synchronizer stage.
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both`` (ports
       closed within two cycles); the sign-off crossings check, reset
       scheme in mode ``func``, which passed in runs signoff-1 and
       signoff-2.
   * - S3
     - high
     - When the forwarding register merges updates, a still picture or
       slowly falling vectors delay a block's write past 13 cycles.
     - The forwarding register saves only the read; every update writes in
       its own slot.
     - ``test=chain`` and ``test=stress`` (``band`` case: still picture and
       falling vectors); the 13-cycle commit assertion.
   * - S4
     - medium
     - After an APB reset alone the core keeps the old configuration while
       the registers show the defaults.
     - The whole configuration is sent again after every APB reset; the
       core applies it between passes and accepts no descriptor until then.
     - ``test=apb_reset`` and ``test=reset_apb``.

Review of the signed-off design
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 40 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - The fetch unit kept at most 16 read bursts outstanding. At a NoC
       read latency of 200 cycles (250 ns) that carries 0.08 beats a cycle:
       509.9 cycles a block, a row start-up of 1,820 and 2.01 cycles a
       propagate block, so 2160p60 is lost at any N.
     - Up to 128 read bursts outstanding in one counter, rings of the
       propagate and QP inputs split 40/12/12 beats, a 7-bit write count
       (specification, Throughput). The interface states the bursts by ID
       that the interconnect must accept.
     - ``test=workload`` at latency 200: 128.00 cycles a block, 1.71 a
       propagate block, 128 reads in flight; ``test=functional`` at 10 and
       ``test=stress`` at 10 to 200 against the model; the bench's AXI
       checker holds the limits by ID (run fetch-1).
   * - C2
     - high
     - The real-time budget was derived for N = 16 (T = 120). At T = 128
       the estimate passes alone load the clock to 93.3%, and the bench's
       start-up figure blended a 16-block and an 8-block row.
     - Frame budget derived at N = 15 from measured figures at latency 200
       (specification, Frame budget): 97.65%, a margin of 2.35%. The
       start-up figure is that of a row whose width is a multiple of 16.
     - ``test=workload`` figure ``frame_load_pct``, held to 100 by a goal
       of the sign-off configuration (runs fetch-1 and signoff-6).
   * - C3
     - medium
     - Chains stitched by location before the clock tree sent a flop's
       output to the next scan input across two leaves: 6,907 of 10,528
       hold buffers sat on scan inputs.
     - The chains are stitched again by clock leaf after the tree, before
       the first hold repair.
     - Run scan-1 (532 scan hold buffers, 4,523 in all); the floorplan
       check and the scan shift run on the final netlist.
   * - C4
     - low
     - A pending row called the limits' ``cells = 100000`` a misstatement.
     - It is a ceiling twice the estimate, because synthesis settings move
       the count by half (specification, Size). The row is dropped.
     - The sign-off size check (run signoff-6).
   * - C5
     - medium
     - The testbench ran in Verilator only, with nothing recorded of the
       project's simulator.
     - The bench runs in the project's simulator; Verilator stays for
       random starts and for the sign-off's own bench check.
     - ``make bench`` and the simulator comparison in the tools notes.
   * - C6
     - low
     - The rtl check left 1,148 of 43,148 compare points to random cycles.
     - Sign-off time-outs raised, so that the check's second solver pass
       can finish; what stays open is products and wide sums (README).
     - Runs equiv-1 and signoff-6.

Review of the fetch change
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 40 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R14
     - high
     - A core reset with 64 reads in flight. Answers that arrive after the
       reset are taken as data of the next pass, and two late last beats
       take the read count below zero, so the block hangs.
     - The interconnect port is reset with ``rst_n`` and must discard
       every response to a transaction issued before the reset
       (interface, Reset at the ports). No flush window was added.
     - ``test=core_reset`` at latency 200 (run fetch-1); the assertions
       of ``lae_fetch`` that the read and write counts never go below
       zero. A memory that answers after the reset is outside the
       interface and not tested.
   * - R15
     - medium
     - The interface still gave 16 outstanding reads, the plan 128.
     - The limits stand once in the interface (AXI manager): 128 reads,
       40 on ID 2, 12 on IDs 3 and 4, 127 writes.
     - The bench's AXI checker in every run, seen failing with a limit of
       4 on ID 3 at latency 200.
   * - R16
     - medium
     - The frame budget was not derived.
     - Specification, Frame budget.
     - Goal on ``frame_load_pct`` (see C2).
   * - R17
     - medium
     - No run measured the targets at latency 200, and the start-up
       figure blended two row widths.
     - The workload runs at 200, the stress run at 10 to 200; the start-up
       figure comes from two 16-wide passes.
     - ``test=workload``, ``test=stress`` (run fetch-1).
   * - R18
     - low
     - Staging memory 1 takes 1.5 accesses a QP block through one port, so
       the QP pass cannot take one block a cycle.
     - The specification gives 1.5 cycles a block.
     - ``test=workload`` figure ``qp_cycles_per_block`` (1.50).
   * - R19
     - low
     - Current-block surround rows said to need two beats on every row.
     - None: the pairs are blocks ``2m - 1`` and ``2m``, which start 4 or 20
       bytes into a beat, so 1.5 beats a row stands (specification,
       Throughput).
     - ``test=workload`` at latency 200 meets 128 cycles a block.
   * - R20
     - low
     - An accumulating propagate pass reads and writes the array at C,
       which the interface forbade.
     - The interface names C as the one exception: each beat is read, and
       its data has arrived, before it is written.
     - ``test=chain`` (accumulating passes against the model).

Review of the estimate schedule change
--------------------------------------

The change releases the current slots after their block's last
current-memory read and gives the surround reads the read address ahead of
the window (specification, Throughput). The reviewer ran the candidate at
N = 24 on the functional, stress, backpressure, core and both-reset runs,
with ID 1 slow, and on frames of 1x8, 2x8, 3x1 and 4x1 blocks, all against
the model, and found no overwrite, deadlock or starvation.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 40 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R21
     - medium
     - The parameter workload took the block time from frames of 6 and 24
       blocks, whose row start-ups differ from N = 20 on (441 and 507
       cycles at N = 20). It read 126.58 at N = 15, below ``T``, and 96.92
       and 80.47 at N = 20 and 24 with the change.
     - Rows of 8 and 40 blocks, as in the workload run, whose start-ups are
       equal. The former case is kept and still fails at N = 20 and 24.
     - ``make bench-param-all`` (``T`` exactly at every N, 91.22 at N = 24
       on the former RTL); ``make bench-param-narrow`` (run estimate-1).
   * - R22
     - medium
     - The specification still gave 320 cycles for a pair's fetch, did not
       state the read address order, and claimed that 128 bursts cover
       N = 24 up to a latency of 250. The block counts and the workload
       figures had moved.
     - Specification, Throughput and Frame budget, and the fetch interface
       of the units, rewritten: ``5 T - 51`` cycles, the surround first,
       89.59 cycles a block at N = 24 and latency 250, the new figures.
     - ``test=workload`` at latency 10, 200, 10 to 200 and 250; the
       parameter run at 250 (run estimate-1).
   * - R23
     - low
     - With the surround first, up to three released pairs (48 bursts) go
       ahead of the window group that the SAD array waits for.
     - None. The wait is bounded, so it is no starvation, and the
       specification states it.
     - The parameter run at N = 24 with ID 0 and with ID 1 slow (300 to 500
       cycles, 25% stalls, reordered responses): results equal to the
       model, 135.34 and 116.69 cycles a block against 134.30 and 138.19
       on the former RTL (run estimate-1).
   * - R24
     - low
     - Nothing checked that a surround write never reaches a slot that is
       still read.
     - Assertions ``current_slot_read`` and ``block_counts_ordered`` in
       ``lae_sad``.
     - Every bench run. ``current_slot_read`` was seen to fail on a fetch
       unit that assumed seven slots (run estimate-1).
   * - R25
     - low
     - ``test=core_reset`` resets before any block has made its last
       current-memory read, so a reset with ``read_blocks`` ahead of
       ``free_blocks`` is not run.
     - None. The testbench is locked, and both counts clear on the same
       reset and pass start as before. A test of its own covers it.
     - ``make bench-reset-ahead`` resets the core alone one cycle after
       ``read_blocks`` steps ahead of ``free_blocks`` (random case at block
       5 with a record write in flight, workload case at block 17 with 128
       reads in flight), then runs the whole case against the model and
       offers a descriptor and an APB read in the first cycle after the
       reset. Both pass; ``bench-reset-ahead-fault`` fails as it must.
   * - R26
     - low
     - The change left a constant arbitration flop, the unused ``need``
       outputs of the window and surround fetch, and stale comments.
     - Removed, and the surround fetch's input renamed ``read_count``.
     - Synthesis and the equivalence check of the re-closed netlist.
   * - R27
     - medium
     - The change alters the frozen N = 15 netlist, so the outline, the
       ECO's baseline and every view follow it.
     - The block is re-closed from RTL at the fixed outline, with the ECO
       and the views rebuilt, and released as 1.1.
     - ``make signoff`` (runs signoff-7, signoff-8 and release-2).


Review of the hold and power recovery
-------------------------------------

Release 1.2 changes the clock plan (the memories are clocked ahead of their
registers), the layout steps' constraints, the cells that hold repair may
use, and adds a threshold stage after routing. Each change was worked
through its failing case before the re-closure.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 40 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R28
     - high
     - The setup cut from ``rst_n`` and ``presetn`` to the outputs in the
       layout steps would hide a real path if one existed in mode func.
     - The cut is limited to setup in the layout steps; sign-off times both
       modes with their own SDCs.
     - The flow check in CI finds no path from a reset port to an output
       with ``test_mode`` at 0 and finds some at 1.
   * - R29
     - medium
     - A memory clocked ahead of its registers loses setup on its input
       paths by the lead, and the tree stage sets the lead on a placement
       estimate that the router moved by 10 to 50 ps (a band memory fed
       from the root net: -9.8 ps at FF estimated, -63.3 ps routed).
     - The search keeps 20 ps of setup over the repair margin on each
       memory's inputs and stops two levels up the tree.
     - Run hold-6; the stage reports give each memory's arrival against
       the register mean at every corner; sign-off setup on both databases.
   * - R30
     - medium
     - The threshold stage leaves many paths at its 65 ps floor, so the
       late kit update's 8% wire capacitance costs far more than the 4 to
       13 ps seen before (39 ps on a recovered release 1.1 database, 48 ps
       on run hold-6).
     - The floor is set so that the ECO keeps positive setup; it is a
       setting of the stage.
     - Runs recover-1 and hold-6; the ECO's sign-off.
   * - R31
     - low
     - The kit bars ``*xp*`` cells against crowded pins, and the delay cells
       HB1xp67 to HB4xp67 freed for hold repair could leave router
       violations.
     - Only the RVT delay cells are freed.
     - The router's own check and sign-off's routing and DRC checks on both
       databases.
   * - R32
     - low
     - The memories' Liberty charges every clock edge whatever ``ce_in``
       does, 2.15 mW a memory, so 21.5 mW of the workload's power does not
       follow the enables.
     - Release 1.4 gates each memory's clock in its wrapper, enabled
       wherever ``ce_in`` is high (specification, Clocks and modes), on a
       new base with a new ECO.
     - Run power-1 (found); closed by runs signoff-12 and release-5: the
       sign-off power check and ``make report-power`` on both databases,
       which count each memory's clock-pin edges against its enabled
       cycles.
   * - R33
     - high
     - A patch bounded by inner nets that random simulation matched between
       the changed and the base netlist can be wrong in a rare case, such
       as a carry of many bits. The first QP patch passed its own 4,096
       patterns and failed the sign-off equivalence check on
       ``u_qp.s6_offset[0]`` to ``[4]``.
     - The RTL keeps the QP sum bits as nets, the layout holds them
       dont_touch, and a patch starts only at kept nets of the same name,
       register outputs and ports.
     - Run metal-1; ``make metal-equivalence`` and the sign-off ``equiv``
       and ``rtl`` checks of lae-metal.
   * - R34
     - medium
     - A cluster holds two of each common kind, and a patch mapped for
       area can need more of one kind near the change than the clusters in
       reach hold (12 NAND2 where four clusters hold eight).
     - A spare of another kind takes a gate where it gives the same
       function with inputs tied low or joined; a needed kind out of reach
       stops the derivation with a message.
     - Run metal-1; ``make metal-patch-test`` (in CI).
   * - R35
     - medium
     - The kept sum bits are driven by full-adder outputs of low drive,
       and a patch mapped for area was a 13-gate ripple: the changed path
       missed setup at SS by 216 ps.
     - The patch is mapped for a 220 ps budget (``metal/patch.sdc``).
     - Run metal-1; the changed paths' report at every corner and mode;
       sign-off timing of lae-metal.
   * - R36
     - low
     - The spare flops are off the scan chains, so a flop that a change
       puts to use is not scan-testable, and the spares' own faults are
       untestable (about 1.5% of the block's pin faults).
     - None; the chains and their shift timing stay as in release 1.2.
       The cost is stated in the integration notes.
     - Scan shift of every chain on all three databases.
   * - R37
     - low
     - The spare plan names AOI22 for selection, but the late kit update
       bans every four-input AOI and OAI, AOI22 among them, so an AOI22
       spare would be replaced by the ECO.
     - AO22 stands in for it, with an inverter where needed.
     - The banned-cell check on the ECO and metal databases; the spare
       report's master check.

Review of the memory clock gates
--------------------------------

Release 1.4 gates the memories' clocks and makes the QP pass's rounded
step the RTL's only form. The plan of both changes was worked through
before the RTL, and each finding below names the run or test that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 40 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R38
     - high
     - The gate alone drives a memory's clock pin at about 203 ps of slew
       at TT (329 ps at SS). With a buffer after it, the gate adds 16 to
       20 ps at FF (32 to 42 ps at SS) to the memory's clock, which turns
       the leads of release 1.3 (7 to 31 ps at FF) into -13 to +15 ps, and
       a lagging memory costs hold cells on its inputs against a goal with
       29 to spare.
     - A buffer beside each memory's clock pin, driven by the gate; the
       tree stage counts the gate's delay in the lead and may hang a
       branch one level higher only where the memory's input setup and the
       gate's enable setup hold on routed parasitics.
     - Runs gate-1 to gate-4: each memory's lead at SS and FF on
       placement and on routed parasitics, the gate-enable slacks, and the
       memory-input hold cells by memory (150 in gate-4, against 204 in
       release-4); the sign-off clock slew and hold checks.
   * - R39
     - medium
     - With the rounded step as the RTL's only form, the metal patch's
       failure test, the truncated-step bench runs, the frozen variant's
       base design file, and the metal variant in ``make signoff`` and in
       CI's sign-off run all lose the difference that they derive from or
       test.
     - Release 1.2's step is kept as a patch beside the metal patch's
       failure test and applied to a copy of the RTL; the truncated-step
       runs and the base design file go; the metal variant stays with
       release 1.3 at its commit and leaves ``make signoff`` and CI.
     - ``make metal-patch-test`` (in CI), which must still fail on reach
       for that change.

Review of the 24-engine derivative
----------------------------------

The derivative (specification, 24-engine derivative) was reviewed before
any of its runs by one reviewer who had no part in the section, with the
requirements, the plan, the derivative's limits and the design as
released at 1.4. The reviewer worked the schedule, the outline, the
floorplan, the updated kit, the define that sets the engine count and
the goals through it, and found three faults. The reviewer also found
these cases sound: the search at N = 24 (C = 6, 216 candidates, every
refinement row set with a start 0 or 1 pixel into a group), the coarse
port (68 of 80 cycles), the window path (56 of 80), the current memory
(54 of 80, with 349 cycles of lead for its fetch), 103 of the 128 reads in
flight at ``L`` = 200, the width of the minimum select, the define through
the design file and the bench's ``+cases=``, flops on LVT and AO22 in the
spare mix on the updated kit, and the span of the south pins.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 40 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R40
     - medium
     - ``block_cycles`` is ``(D(40x2) - D(8x2)) / 64``, which leaves out
       the row start-up only where a row of 8 blocks and one of 40 start
       alike, as they do up to N = 17. At N = 24 and ``L`` = 10 the first
       block of the 40-block row waits 8 cycles longer (233 against 225),
       and 8 / 64 is the whole of 80.12. One cycle of start-up difference
       reads 80.02 and fails the estimate goal. Changing the RTL to remove
       the 8 cycles would re-open the released base for an effect of the
       measurement.
     - The 8 cycles are traced first. If they are row start-up, the
       derivative's cases take ``block_cycles`` from rows whose widths are
       multiples of 16 blocks, the specification's definition says so
       from N = 20, and the 8x2 and 40x2 figures stay recorded beside it.
       The RTL changes only for a cycle lost inside a row. The row
       start-up has a goal of its own, at most 550 cycles at ``L`` = 200.
     - The trace in run schedule-1; the derivative's workload at ``L`` =
       10, 200 and drawn from 10 to 200 (``make PRODUCT=lae24
       bench-workload-latencies``); the locked start-up goal. Run
       schedule-1 traced the 8 cycles to the start of block row 1 (no
       block inside a row waits), and the derivative's workload on rows of
       16 and 48 blocks reads 80.00 at ``L`` = 10 and 200 and 79.80 with
       drawn latencies (seed 1; other seeds read up to 80.34, listed as
       open), with a row start-up of 507 cycles at 200.
   * - R41
     - medium
     - The SAD column is the die width less the other memory columns and
       channels (73.6 um in the base). At 52% the derivative is about
       222.4 by 148.3 um, so the column gains 4.6 um (about 390 um2),
       while the nine new engines need about 960 um2 placed, about
       1,600 um2 at the flow's placement density of 0.60. The rest would
       be placed in the south band beside the AXI read-data registers,
       where the densest buses meet.
     - The column's width is set from the array's placed area at that
       density, and the other macros and channels are arranged around it
       before the outline is fixed. The floorplan check fails when a cell
       of the array lies outside its column or among the AXI read-data
       registers.
     - Run place24-1 (the array's fill of its column, the segment's net
       lengths, congestion); ``make PRODUCT=lae24 check-floorplan`` and
       its failure case ``make PRODUCT=lae24 check-floorplan-test``. Run
       place24-1: the column (78.75 um, 69.7 um needed) is filled to 48.1%
       after placement, and every engine and segment register lies in it;
       the check and both of its new failure cases pass.
   * - R42
     - low
     - The locked die area of 32,300 to 34,000 um2 admits 50.4% to 53.1%
       utilization at any aspect ratio, and a frame budget of at most 100%
       lets the row start-up grow from 507 to about 12,600 cycles, while
       the base's outline is pinned within 1 um2.
     - The aspect ratio (1.48 to 1.52) and the row start-up (at most 550
       cycles) are added to the locked limits. The die area is narrowed to
       the fixed outline once it is set.
     - The goals ``die_aspect`` and ``bench_row_startup_cycles`` in the
       derivative's sign-off (``make PRODUCT=lae24 signoff``); the die
       area at the lock change of the fixed outline. The goals pass in the
       derivative's sign-off runs (aspect 1.5011, start-up 507 cycles); the
       die area stays at the locked bounds until the lock is changed.

Review of the 1 GHz speed grade
-------------------------------

The speed grade (specification, 1 GHz speed grade) was reviewed before any
of its runs, with the requirements, its section and the design as released
at 1.5 (RTL, specification, run records, constraints and the testbench).
Normal operation with ``clk`` at 1.0 ns, the resets and mode changes, and
the budgets were worked through it, and four faults were shown, three of
them high. These cases were found sound: the frame budget at 1 GHz
(97.94% at ``L`` = 250 times 0.8 is 78.35%), 81 of the 128 reads in flight
at ``L`` = 250, the propagate pass at ``L`` = 250 (1.76 cycles a block),
the 463 and 403 ps left inside the block at the ports, the memory power
for the drop analysis, the leakage goal against the SLVT share, the cell
ceiling, the crossings' bound of 1.0 ns, the reset sweep's cover of the
configuration handshake, the vector of block ``bx - 2``, scan shift and
the lockup latch at 10 ns, and the testbench's period, ``CLOCK_HZ`` and
``+latency=``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 40 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R43
     - high
     - A stage added in an engine or in the minimum select cannot hide in
       the 8-cycle turnaround. At N = 15 the engines carry rows at front
       counts 32 to 127 and back counts 8 to 31, and the chain from the
       last coarse row to the first refinement row is already nine
       registers (row sum, cost, two select levels, running best,
       refinement start, window read, raw data, segment). One stage more
       puts the last refinement row on the next block's first coarse row,
       so ``T`` = 129 and 129 x 15 = 1,935, over 1,920 (81 x 24 = 1,944 at
       N = 24). The propagation bank meets its 13-cycle commit bound with
       no cycle to spare.
     - ``T = 8C + 32`` at every N. A stage on that chain is paid for by
       removing one on it. A stage in the propagation bank is paid for by
       admitting one block fewer into its queue, and the propagate figure
       is measured again at ``L`` = 250 (at most 2.0 cycles a block). The
       parameter runs must still give 128.00 at N = 15 and 80.00 at
       N = 24 (specification, 1 GHz speed grade).
     - The parameter runs at N = 15 and 24 on the changed RTL (``make
       PRODUCT=lae1g bench-param-all``: 128.00 and 80.00); the 13-cycle
       commit assertion of ``lae_prop_bank``; the speed grade's workload
       at ``L`` = 250 (``make PRODUCT=lae1g bench-workload-latencies``:
       128.00 cycles a block, propagate 1.76). No RTL change of the speed
       grade adds a stage (run place1g-1), and the band loop needed none
       (run route1g-1).
   * - R44
     - high
     - The base's outline does not take the speed grade. At 52.5%, the
       floorplan's tolerance, it leaves 0.525 x 31,341 - 7,745 - 8,563.2 =
       146 um2 for more cells, while registering the eight differences of
       an engine takes 64 flops, about 280 um2 over the 15 engines
       (52.93%). A synthesis at 1.0 ns is larger still, and every outline
       is fixed at 52% of its own first synthesis. The same change in every
       product moves the base to 52.93% and the derivative (164 um2 of
       room, 448 um2 needed) to 53.4%, outside their fixed outlines.
     - The speed grade's outline is a 3:2 rectangle at 52% of its own
       first synthesis at 1.0 ns on the updated kit, with the base's pin
       sides and order. Until it is fixed the limits bound the die area
       to 31,300 to 34,600 um2 and the aspect to 1.48 to 1.52. A change
       goes into every product only where the base and the derivative
       stay within 52% plus or minus 0.5 points at the start on their
       fixed outlines and sign off again. Otherwise it stands behind the
       define ``LAE_1GHZ``, which ``design_lae1g.json`` sets, and the
       testbench, the proofs, the gate-enable proof, mutants and coverage
       run on both forms.
     - Run size1g-1, the speed grade's first synthesis, and the outline
       fixed from it; the goals ``die_area_um2`` and ``die_aspect`` in
       ``make PRODUCT=lae1g signoff``; the starting utilization of the base
       and the derivative in the release run. Every RTL change of the
       speed grade stands behind ``LAE_1GHZ`` (run place1g-1, 52.31% at
       the start), the base's and the derivative's netlists are those of
       release 1.5, and ``make PRODUCT=lae1g rtl-forms-check`` proves the
       two forms equal in each changed module.
   * - R45
     - high
     - The band accumulate, which the requirements fix at one cycle, fails
       at 1.0 ns and no cell mix repairs it. It starts at the band
       memory's read data (218 ps, 240 ps with the derate of the
       typical-only view), passes the lane select, the 16-bit saturating
       add and the lane insert, and ends at the same memory's ``wd_in``
       (50 ps setup), which carries a 138 ps hold cell (run gate-2). It
       has 116.6 ps at SS at 1.25 ns (run gate-4), about -133 ps at 1.0 ns,
       worse than the clock-gate enables. The staging memory inputs
       (189.3 ps at 1.25 ns, about -61 ps) fail as well.
     - The loop is worked first. Its hold is fixed at the cause,
       by delaying the short branches ahead of the mux (the forwarding word
       and the lane and select registers) and not the ``wd_in`` pin, and it
       is timed against the remaining 673 ps on the base's routed database
       before any other RTL change. Where one cycle does not fit, the band
       read data is registered after the memory and forwarded across the
       extra cycle within the 13-cycle commit bound. Where even that does
       not fit at 1 GHz, the frequency that the loop allows is reported and
       the target stays listed as pending.
     - Run loop-1, the band loop timed with ``clk`` at 1.0 ns on the base's
       routed database before the RTL changes (-124.6 to -171.4 ps); the
       speed grade's worst paths by class after placement (run place1g-1)
       and after routing, where the loop keeps +69.3 ps and 27 of the 256
       write-data pins still carry a delay cell (run route1g-1).
   * - R46
     - low
     - The core reset's minimum of 8 ``clk`` cycles is 8 ns at 1 GHz,
       shorter than one ``pclk`` period. The APB side takes the core's
       reset on ``pclk`` (STATUS shows the core in reset and PASS_COUNT
       clears), so in about 20% of phases a reset of minimum length is
       never seen there. The testbench's sweep of minimum-length resets
       reads no STATUS, so no run shows it.
     - The minimum is given in both clocks for every product: ``rst_n``
       low for at least 8 ``clk`` cycles and at least 2 ``pclk`` periods
       (specification, Resets). A test reads STATUS during a core reset of
       that length with ``clk`` at 1.0 ns and fails on a shorter pulse.
     - ``make bench-reset-status`` (all 10 phases against ``pclk`` see the
       core in reset) and its failure case ``make
       bench-reset-status-fault`` (an 8 ns reset is missed in 2 of the 10
       phases), both in CI.

Review of the area recovery by outline (withdrawn)
--------------------------------------------------

A plan for a compact derivative on a smaller die was reviewed before any
of its runs, with the requirements, its section and the design as released
at 1.6. One fault ended it, and the section is withdrawn; three more fall
with it and are kept for the record.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 40 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R47
     - high
     - Every outline is a 3:2 rectangle at 52% starting utilization of its
       own synthesis. A 52% outline of the base's synthesis on the updated
       kit (about 8,600 um2 of cells and 7,744.7 um2 of memories) is about
       31,432 um2, slightly over the base's die, so there is no area to
       recover; the planned die would have started at about 61%, which the
       floorplan and targets checks (52% plus or minus 0.5 points) fail.
     - The compact derivative is withdrawn. Die area is recovered only
       through a smaller synthesis at 52%; no product is built at another
       utilization. R48 to R50 fall with it.
     - No product. The floorplan check in CI holds every product to 52%
       plus or minus 0.5 points; each product's starting utilization on
       release 1.7's RTL is in run gate-1 (51.955%, 52.047%, 52.128%).
   * - R48
     - medium
     - The south band would shrink by a quarter with its contents kept,
       beyond the flow's placement density, where every earlier route
       overflowed at the AXI write-data corner.
     - Falls with R47.
     - None.
   * - R49
     - low
     - The compact product would have shared the base's design file, which
       cannot carry a define for a later RTL change without changing the
       base's netlist.
     - Falls with R47; a product with its own RTL form keeps its own design
       file.
     - None.
   * - R50
     - low
     - The planned outline in micrometres rounds on the site and row grid to
       an area over the planned lock.
     - Falls with R47; an outline is stated in sites and rows.
     - None.

Review of the clock power recovery
----------------------------------

The clock power recovery (specification, Clock power recovery (release
1.7)) was reviewed before any of its runs, with the requirements, its
section and the design as released at 1.6 (RTL clock gates, the tree stage
and its settings, the power report's groups, the run records on gating,
hold and sign-off). Three faults were shown. These cases were found sound:
the power report counts register clock pins at their simulated activity,
so gating lowers them; the three targets lie 15.0 to 15.1% under release
1.6; enable setup at 1.0 ns and enable hold at FF; scan shift through new
gates, whose test enable is ``scan_en``; resets and the first cycle after
them; the synchronizers, which stay ungated; the port-register window; the
memory gates' feeds; banned cells in enable logic; the frozen setup guard
under a slower edge; and the hold-cell and leakage headroom.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 40 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R51
     - medium
     - A slew target tuned to the 60 ps limit on the frozen tree leaves no
       room for the late kit update, which has raised the locked tree's
       clock-pin slew by 1.7 to 2.4% in every release (41.9 against 41.1
       ps in release 1.4) and cannot be undone by the ECO. A slower edge
       also raises the flops' clock-pin energy (about 3% from 40 to 60 ps),
       in the same groups as the buffers that it saves.
     - The slew margin is taken from the ECO database: the frozen tree at
       or below 58.5 ps at TT in sign-off. The record weighs the flops' and
       gates' internal power against the buffers saved, with the frozen
       and ECO slews side by side.
     - Run clock-1 (slew by database and corner: frozen 41.1, ECO 41.9 ps
       at TT); run gate-1's trial with the tree builder's target raised
       from 60 to 75 ps at SS (TT slew 52.3 ps, 80 fewer buffers, clock
       groups -0.024 mW, register spread at TT 33.2 to 49.1 ps, hold cells
       over their goal), after which the target stays at 60; ``lae-eco``'s
       clock-slew check in the release run.
   * - R52
     - medium
     - The products' windows of 52 plus or minus 0.5 points are uneven
       (about 147 / 166 / 59 um2 up and 166 / 166 / 257 um2 down for the
       base, the derivative and the speed grade). Narrowing every gate with
       an enable a cycle ahead adds about 89 um2 and puts the speed grade
       outside its window, and the base has no define of its own to keep a
       change out.
     - An area ledger for every change and product before the RTL lands;
       a change that does not fit a window stands behind a define that the
       products which take it set; each form gets the bench, proofs,
       mutants and coverage; the tree targets stay.
     - Run gate-1's ledger (38 gates, 280 hold muxes removed, -26.7 um2
       entered; measured -24.8, +14.6 and -58.6 um2; starting utilization
       51.955%, 52.047%, 52.128%), so no define was needed; the floorplan
       check in CI.
   * - R53
     - low
     - Only new gates on ungated flops had to pay for themselves. Splitting
       off 8 flops that load 15% less often saves about 1.0 fJ a cycle and
       costs at least 1.3 fJ, and narrowing a 6-flop gate by 15% with an
       enable flop saves 0.76 fJ against 0.84 fJ: both raise the figure
       that the target counts.
     - One payback rule for every change (flops x share saved x 0.84 fJ
       against the added gates and flops), with each change's predicted
       and measured effect in the record.
     - The per-gate tables of runs clock-1 and gate-1 (38 new gates, 1,174.7
       fJ a cycle predicted in the base; no narrowed enable, since none of
       the inefficient gates paid); the power report by group on the
       re-closed databases (run signoff-15).

Review of the port and rate mends (release 1.8)
-----------------------------------------------

The four mends of release 1.8 (the write limit, the read data order
between IDs, the accumulating propagate rate and the scan lockup window)
were reviewed after their RTL and constraints were written and before the
layout, by a reviewer who had the documents, the change and the released
design. Rows R54 to R57 are the faults that the mends answer, each with the
case that showed it. Rows R58 to R62 are what the review showed in the
mends. These were found sound: the write limit against a response in the
same cycle as an address and against reset mid-burst (responses held 300
to 600 and 1,000 to 1,400 cycles); the window buffer's bypass, push and
pop in one cycle, pointer and reset, with no beat lost or repeated in about
30 runs; the existing ring's switch from 12 to 32 slots, its direct loads
and its 12-burst count over 25 accumulating and plain passes of 1 to 240
blocks a row and 1 to 60 rows at latencies of 1, 10 and 200, with ID 4
slowed and under the stress, backpressure and AXI error runs; the APB
bounds of the interface, each recomputed at or below its stated figure;
and the shift constraints, whose narrowed crossing exceptions drop only the
latch.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 40 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R54
     - high
     - A propagate pass of 240 x 25 blocks whose write responses stop for
       40,000 cycles after the pass's first 2,000: the writers start a
       128th burst, 374 bursts are unanswered at the peak, and the status
       word leaves with 251 unanswered, so the next pass can read data not
       yet written. The estimate pass's record writer shares the count.
     - The record writer and the propagate drain start a burst only while
       fewer than 127 are unanswered; the data side stays on the port's
       free flags.
     - ``make bench-write-limit`` (propagate 240 x 25 and estimate 1 x 135
       with responses held; peak 127 in every product) and its fault
       target (a limit of 100 fails); CI in every product.
   * - R55
     - medium
     - At N = 24, estimate passes of 16 x 2 and 48 x 2 blocks at
       ``L`` = 200 with the interconnect giving ID 0's due beats first:
       ``block_cycles`` 84.09 and 514 cycles of waiting inside rows (85.50
       and 612 with ID 1 first). Two shared read data slots fill with
       window beats while the refinement holds the window memory, and the
       pair's beats wait behind the group.
     - A buffer of 22 window beats in the window unit (specification,
       Throughput).
     - ``make bench-read-order`` (ID 0 first, ID 1 first, oldest first at
       ``L`` = 200 and drawn latencies oldest first, seeds 1 to 4; 80.00
       and no wait) and its fault target; CI in the derivative and the
       base.
   * - R56
     - medium
     - An accumulating propagate pass of 240 x 135 blocks with random
       vectors at ``L`` = 200 takes 2.21 cycles a block (2.15 from the
       difference to 240 x 67). The drain read its existing words one at a
       time from staging memory 0, and the 12-beat ring of existing values
       made every row wait for a read latency.
     - The stream unit reads a beat's existing values into a register
       ahead of its drain beat, or loads it there straight from the port;
       after the feeder ends, the ring takes all 32 slots of memory 0 with
       two-beat bursts, 12 bursts of ID 4 at most.
     - ``make bench-propagate-rate`` (1.94 and 1.91 in every product, bar
       2.00) and its fault target; CI in every product.
   * - R57
     - medium
     - Scan chain 15 with ``clk`` 4 ns ahead of ``pclk`` in shift: the
       latch opens 5 ns after the launching edge and the capturing ``clk``
       edge comes 1 ns later, but the only bound on the latch's path was
       the 1.25 ns crossing bound without latencies, and the allow reason
       claimed half a period.
     - The shift constraints bound the latch to ``clk`` at 1 ns and -1 ns
       with latencies counted (integration notes, Test); the allow reason
       and the stitch comment state 4 ns.
     - Sign-off's slack check in mode ``shift`` at every corner, and its
       sdc, constrained and exceptions checks.
   * - R58
     - medium
     - The buffer's size of 22 was argued from the 24 cycles of a hold,
       but beats keep arriving while earlier ones drain: with ID 0 first
       at ``L`` = 200 the buffer is full in 102 cycles and both slots hold
       window beats for 52, while buffers of 24 and 30 beats let one block
       inside a row wait 2 and 3 cycles.
     - None in the RTL: the specification states the size as measured, not
       as a bound, with the figures.
     - Run order-1; ``make bench-read-order``.
   * - R59
     - medium
     - At N = 24 with each read's latency drawn from 10 to 200 and ID 0
       first, ID 1 first or the youngest due beat first, blocks inside rows
       wait in 8, 3 and 5 of 8 runs (two sets of five passes each), 54, 80
       and 35 cycles in all. Neither the window unit nor the current unit
       reserves room for its beats: the current unit holds its beats in
       the read data slots while it writes a row (12,206 to 15,426 cycles
       a run with an ID 1 beat refused), and the window buffer fills
       (1,125 to 2,806 with an ID 0 beat refused), so read data of one ID
       waits behind the other's. The base and the speed grade have no
       wait, but refuse beats as often.
     - None: listed open. Room reserved for every beat in flight removes
       the waits and the refused beats, but needs 128 window and 48
       current beats at N = 24, about 14,400 um2 more cells, which with
       the present ones exceed the derivative's whole outline; an
       unreserved current-beat buffer of 8 beats removes the
       waits in these runs only (run order-2).
     - ``make bench-read-order-drawn``, which fails at N = 24, outside CI;
       run order-2.
   * - R60
     - low
     - With ID 0 first at a fixed latency under 200, block 1 of a pass's
       first row waits 127 cycles at ``L`` = 10 (146 in release 1.7), 61 at
       50 and 67 at 100.
     - None: it is the row start-up, which the figures take at ``L`` = 200.
     - Run order-1.
   * - R61
     - medium
     - The buffer and the existing-value register add about 2,200 um2 of
       cells to outlines locked at 52%: the base is filled to 59.2%, and
       placement pushed 688 of the base's 1,047 array registers out of
       the SAD column (449 of 1,620 in the derivative), because the window
       unit's buffer took the column between the window memories.
     - The outlines stay; the utilization setting follows the netlist
       (59.2%, derivative 58.7%); the engines, segment and minimum select
       are fenced into the foot of their column beside the window memories'
       read data pins, as tall as the array's area at the placement density
       needs, and the buffer takes the upper part beside the write data
       pins. A fence at the top of the column, with every cell of the SAD
       unit, left 7,139 nets to cross its edge over 4,132 tracks, and
       global routing failed (run floor-1).
     - The floorplan check in CI (utilization, SAD column); each product's
       routed run (run floor-1, no overflow, 0 DRC markers).
   * - R62
     - low
     - The derivative's settings still called its outline's fill 52% beside
       the new figure.
     - The comment states both.
     - None.

