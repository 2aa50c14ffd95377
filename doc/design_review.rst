Design review
=============

The plan was reviewed twice before the RTL, by reviewers who had only the
requirements and the plan. The first round found R1 to R13 and the plan was
fixed as shown. The second round found S1 to S4 in the fixed plan. Each row
names the test or run that covers it. Runs are named as the testbench names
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
       parameter runs at N = 15 and 24 (``make bench-param``). N = 15 gives
       128; N = 24 gives 85.1 against 80 and is still open.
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
