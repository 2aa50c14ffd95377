Brickfielder-LAE specification
==============================

Brickfielder-LAE is the lookahead preanalysis engine of a broadcast video
encoder. For every 8x8 block of a half-resolution luma frame it estimates an
inter cost against one reference frame and an intra cost, it propagates
dependency cost backward across an eight-frame window, and it returns a QP
offset map and per-frame sums and bit budgets to rate control. The block is
one level, ``lae``, implemented on ASAP7 at 800 MHz. The ports, descriptor
words, result words and registers are specified in :doc:`interface`. This
document is the plan: arithmetic, search, memories, clocks, resets, floorplan
and throughput. The reference model in ``model/`` implements the arithmetic
of this document exactly, and where the two differ this document is right.

Frames and arrays
-----------------

A frame is 8-bit luma, one byte a pixel, in raster order with a row stride in
bytes. Its size is ``bw`` by ``bh`` blocks of 8x8 pixels (``W = 8 bw`` by
``H = 8 bh`` pixels), with ``bw`` from 1 to 240 and ``bh`` from 1 to 135.
Base addresses and strides are multiples of 32 bytes.

A frame is read as if it were extended without limit by repeating its edge
pixels. ``P(x, y)`` is the pixel at column ``clamp(x, 0, W-1)`` and row
``clamp(y, 0, H-1)``. Every pixel fetched outside the frame takes this value,
and so does every pixel of the stride padding beyond column ``W-1``.

Two per-block arrays are kept in memory, both in raster order of blocks:

==================  ========  ===========================  =====================================
Array               Entry     Row pitch (bytes)            Entry address
==================  ========  ===========================  =====================================
Record array        64 bits   ``32 * ceil(bw / 4)``        ``base + by * pitch + 8 * bx``
Propagate-in array  16 bits   ``32 * ceil(bw / 16)``       ``base + by * pitch + 2 * bx``
==================  ========  ===========================  =====================================

Entries are little-endian. A record holds the block's costs and vector:

=========  ==============================================
Bits       Field
=========  ==============================================
15:0       ``intra``, unsigned
31:16      ``inter``, unsigned
39:32      ``mvx``, two's complement, full-resolution pixels
47:40      ``mvy``, two's complement
63:48      zero
=========  ==============================================

Configuration
-------------

Three values come from the APB registers (:doc:`interface`) and are applied
by the core only between passes:

===================  =====  =======  ==============================================
Name                 Bits   Reset    Use
===================  =====  =======  ==============================================
``lambda``           8      16       rate weight of a vector and of intra
``strength``         8      32       QP strength, unsigned Q4 (32 is 2.0)
``bits_per_cost``    16     256      bit budget per unit of cost, unsigned Q8
===================  =====  =======  ==============================================

Estimate pass
-------------

Blocks are processed in raster order. The engine count ``N`` is the RTL
parameter ``ENGINES`` (15 to 24). For block ``(bx, by)``:

Current block and its neighbours
  ``cur[j][i] = Pc(8bx+i, 8by+j)`` for ``i, j`` in 0..7, where ``Pc`` is
  ``P`` of the current frame and ``Pr`` that of the reference.
  The top row is ``T[i] = Pc(8bx+i, 8by-1)`` and the left column
  ``L[j] = Pc(8bx-1, 8by+j)``, each for 0..8 (``T[8]`` lies above and to
  the right, ``L[8]`` below and to the left). The corner pixel is not used
  by the four predictions below.

Coarse level
  The coarse level of a frame is its 2:1 decimation,
  ``CR(u, v) = (Pr(2u, 2v) + Pr(2u+1, 2v) + Pr(2u, 2v+1) + Pr(2u+1, 2v+1) + 2) >> 2``
  for any integers ``u, v``. The coarse block of the current block is the
  decimation of its 16x16 surround, ``cc[j][i] = (Pc(8bx-4+2i, 8by-4+2j) +
  Pc(8bx-3+2i, 8by-4+2j) + Pc(8bx-4+2i, 8by-3+2j) + Pc(8bx-3+2i, 8by-3+2j) + 2) >> 2``.

Rate term
  ``rate(vx, vy) = 1 + ((lambda * (|vx - px| + |vy - py|)) >> 4)``, where
  ``(px, py)`` is the predicted vector below. It is at least 1.

Prediction
  ``(px, py)`` is the final vector of block ``(bx-2, by)``, or ``(0, 0)``
  when ``bx < 2``. That vector is final before the coarse ring of block
  ``bx`` starts to load. The coarse centre is ``pcx = px >>> 1``,
  ``pcy = py >>> 1`` (arithmetic shift, rounding toward minus infinity).

Search size
  ``B = floor(1920 / N)`` and ``C = floor(B / 8) - 4`` coarse row sets.
  A block takes ``T = 8 C + 32`` cycles: C coarse row sets of 8 cycles, a
  turnaround of 8 cycles and three refinement row sets of 8 cycles.

  ====  ====  ====  ====  ============  ==========
  N     B     C     T     T * N         candidates
  ====  ====  ====  ====  ============  ==========
  15    128   12    128   1920          225
  16    120   11    120   1920          224
  17    112   10    112   1904          221
  18    106   9     104   1872          216
  20    96    8     96    1920          220
  24    80    6     80    1920          216
  ====  ====  ====  ====  ============  ==========

Coarse search
  The coarse rows are ``cdy = cy0 .. cy0 + C - 1`` with
  ``cy0 = clamp(pcy - floor((C-1)/2), -12, 13 - C)``.
  The coarse columns are ``cdx = cs .. cs + N - 1``, where ``cs`` is the
  value of the set ``{ s : -16 <= s <= 16 - N, (4bx - 2 + s) mod 8 = 0 }``
  nearest to ``pcx - floor(N/2)``; on a tie the smaller value is taken. The
  set is never empty, and the sweep then starts on a coarse memory word.
  Here and below ``a mod b`` is the remainder from 0 to ``b - 1``, also for
  negative ``a``.
  The coarse cost of ``(cdx, cdy)`` is
  ``sum |cc[j][i] - CR(4bx-2+cdx+i, 4by-2+cdy+j)| + rate(2 cdx, 2 cdy)``
  over ``i, j`` in 0..7. The best coarse vector ``(cbx, cby)`` has the
  lowest coarse cost. On a tie the first in scan order wins, with ``cdy``
  ascending and then ``cdx`` ascending.

Refinement
  Three full-resolution row sets follow, at ``dy = 2cby - 1, 2cby, 2cby + 1``.
  Each covers ``dx = x0 .. x0 + N - 1``, where ``x0`` is the value of the set
  ``{ x : -48 <= x <= 48 - N, x <= 2cbx - 1, x + N - 1 >= 2cbx + 1,
  (8bx + x) mod 16 <= 25 - N }`` nearest to ``2cbx - floor(N/2)``, the smaller
  on a tie. The set is never empty for N from 15 to 24. Its last condition
  keeps each row segment of ``N + 7`` pixels inside one read of both window
  memories. The cost of ``(dx, dy)`` is
  ``sum |cur[j][i] - Pr(8bx+dx+i, 8by+dy+j)| + rate(dx, dy)``.
  The block's vector is the candidate of lowest cost, the first in scan order
  (``dy`` ascending, then ``dx`` ascending) on a tie, and
  ``inter = min(65535, cost)``.

  Vectors therefore lie in ``-48 <= mvx <= 47`` and ``-25 <= mvy <= 25``.

Intra estimate
  Four predictions of the 8x8 block are scored:

  * DC: ``pred = (T[0] + .. + T[7] + L[0] + .. + L[7] + 8) >> 4``
  * horizontal: ``pred[j][i] = L[j]``
  * vertical: ``pred[j][i] = T[i]``
  * planar: ``pred[j][i] = ((7-i) L[j] + (i+1) T[8] + (7-j) T[i] + (j+1) L[8] + 8) >> 4``

  For each prediction the residual ``r = cur - pred`` is split into four 4x4
  blocks. Each is transformed as ``t = H r H`` with the 4x4 Hadamard matrix
  ``H`` (rows ``1 1 1 1``, ``1 1 -1 -1``, ``1 -1 -1 1``, ``1 -1 1 -1``), and
  ``satd = (sum of |t| over the four blocks + 2) >> 2``. Then
  ``intra = min(satd) + 1 + (lambda >> 2)`` over the four predictions. The
  largest possible ``intra`` is 16,384, so it never saturates.

Outputs
  One record is written for each block. The pass then returns a sums word
  (``sum intra`` and ``sum min(inter, intra)``, which cannot exceed 2^32 - 1 for a legal frame)
  and its status word (:doc:`interface`). The sums word can leave before
  the last record is written; only the status word follows every write
  response.

Every cost includes a rate term of at least 1. A flat black frame, whose
SATDs and SADs are all 0, therefore gives ``intra = 1 + (lambda >> 2)`` and
``inter = 1``. With ``lambda`` of at least 16 the vector is the predicted
one. Below 16, neighbouring candidates also cost 1 and the scan order picks
the vector.

The coarse sweep follows the prediction only coarsely. Because its start is
held to a coarse word and to the columns that the window holds, ``cs`` has
two or three possible values at N = 16 and one at N = 24 for some block
parities. Reachable vectors are therefore narrower than the stated range
and differ between even and odd blocks (at N = 16, ``mvx`` from -39 to 24
for even ``bx`` and from -31 to 32 for odd ``bx``). A pan beyond about 24
pixels is not found on every block.

Propagate pass
--------------

The pass reads the records of a source frame (address A) and its
propagate-in array (address B), and accumulates into the propagate-in array
of its reference frame (address C). For each source block in raster order,
with record fields ``intra, inter, mvx, mvy`` and propagate-in value ``q``:

Amount
  1. ``intra' = max(intra, 1)`` and ``inter' = min(inter, intra')``.
  2. ``diff = intra' - inter'``.
  3. ``n`` is the bit length of ``intra'`` (1 to 16) and
     ``m = (intra' << (16 - n)) >> 8``, so that ``128 <= m <= 255``.
  4. ``frac = min(16384, (diff * RECIP[m]) >> n)``, a fraction in Q14,
     with the reciprocal table ``RECIP[m] = floor((2^22 + floor(m/2)) / m)``
     (32,768 at 128 and 16,448 at 255).
  5. ``amount = min(65535, ((intra' + q) * frac) >> 14)``.

Split
  The vector is first clamped to ``-48 <= mvx <= 47`` and
  ``-25 <= mvy <= 25``. With ``tx = 8bx + mvx`` and ``ty = 8by + mvy``,
  ``rbx = tx >> 3``, ``fx = tx & 7``, ``rby = ty >> 3`` and ``fy = ty & 7``
  (arithmetic shift). The four targets and weights are

  ======================  =======================
  Target                  Weight
  ======================  =======================
  ``(rbx, rby)``          ``(8 - fx) (8 - fy)``
  ``(rbx + 1, rby)``      ``fx (8 - fy)``
  ``(rbx, rby + 1)``      ``(8 - fx) fy``
  ``(rbx + 1, rby + 1)``  ``fx fy``
  ======================  =======================

  A target is updated when its weight is not 0 and it lies inside the frame
  (``0 <= x < bw``, ``0 <= y < bh``). Other targets are dropped. An update
  adds ``share = (amount * weight) >> 6`` to the target's accumulator,
  saturating at 65535.

Result
  The reference's propagate-in value of every block of the frame becomes
  ``min(65535, start + sum of its shares)``, where ``start`` is 0, or the
  array's existing value when the descriptor's accumulate flag is set. Every
  entry of the array is written, including blocks that received nothing.
  Because every term is non-negative, the order of the saturating additions
  does not change the result. The pass returns its status word only.

Target rows of source row ``by`` lie from ``by - 4`` to ``by + 4``.

QP pass
-------

For each block in raster order, with record fields ``intra, inter`` and
final propagate-in value ``q``:

1. ``intra' = max(intra, 1)`` and ``s = intra' + q`` (17 bits).
2. ``LOG2(x) = ((n - 1) << 8) + LOGT[f]`` for ``x >= 1``, where ``n`` is the
   bit length of ``x`` and ``f = ((x << (17 - n)) >> 10) & 63`` is the six
   bits below the leading one. ``LOGT[f] = floor(256 log2(1 + f/64) + 0.5)``,
   from 0 at 0 to 253 at 63.
3. ``delta = LOG2(s) - LOG2(intra')``, which is never negative and at most
   4,096 (``intra'`` of 1 and ``q`` of 65535).
4. ``qp_offset = -min(63, (strength * delta + 512) >> 10)``, a signed byte in
   quarter-QP units. The scaled offset is rounded to the nearest step, a half
   step upward in magnitude, and the magnitude is limited to 63.

The offsets are returned in raster order, eight to a result word (block
``k`` in byte ``k mod 8`` of word ``floor(k / 8)``; unused bytes of the last
word are 0). A sums word follows (``sum intra'`` and
``sum min(inter, intra')``, which cannot exceed 2^32 - 1). The status word
carries the bit budget
``min(2^32 - 1, (bits_per_cost * sum min(inter, intra')) >> 8)``.

Release 1.2 truncated the scaled offset and limited it to 127
(``qp_offset = -min(127, (strength * delta) >> 10)``). Release 1.3 kept
that step in its base layers and made the rounded step on metal layers.
The RTL now has the rounded step alone.

Memories
--------

All ten memories are kit macros: single-port, synchronous read, whole-word
writes. Each is instantiated through a wrapper (``lae_sram_256x128``,
``lae_sram_256x64``, ``lae_sram_128x64``). Their behaviour when a write and
a read meet is not used: the design never reads an address in the cycle it
writes it.

Reference window
  Two ``fakeram_256x128`` hold 64 reference rows by 128 columns. Column group
  ``g`` is the 16 pixels from column ``16g`` (``g = x >> 4``, which may be
  negative). It lives in memory ``g & 1`` at word ``(y & 63) * 4 + ((g >> 1) & 3)``,
  pixel ``x & 15`` in bits ``8(x & 15) + 7 .. 8(x & 15)``. Reading the same
  word in both memories gives 32 contiguous pixels from a multiple of 32, and
  reading memory 1 at slot ``k`` with memory 0 at slot ``k + 1`` gives 32
  pixels from an odd group. For block ``(bx, by)`` the window holds rows
  ``8by - 28`` to ``8by + 35`` and the column groups that the block's search
  can reach. With ``h = bx >> 1``, the coarse and refinement starts above
  give these groups:

  ========  ==============  ==============  ==================
  N         even ``bx``     odd ``bx``      ``bx`` of 0 and 1
  ========  ==============  ==============  ==================
  15 to 17  h - 3 to h + 1  h - 2 to h + 2  -2 to 1
  18        h - 3 to h + 2  h - 2 to h + 3  -2 to 2
  19        h - 3 to h + 2  h - 2 to h + 2  -2 to 2
  20 to 22  h - 3 to h + 2  h - 2 to h + 2  -3 to 2
  23, 24    h - 3 to h + 1  h - 2 to h + 2  -3 to 2
  ========  ==============  ==============  ==================

  Blocks 0 and 1 of a row predict the zero vector, so they reach fewer
  groups, and they read only window rows 14 to 51 (``8by - 14`` to
  ``8by + 23``), which hold their coarse rows and their refinement rows.

  Each block row writes its groups in a fixed order: the pair of groups -2
  and -1, the pair 0 and 1, group -3 from N = 20 on, then groups 2, 3 and so
  on up to the last group that a block of the row can reach. The two groups
  of a pair come from the same beats and are written to both memories in
  one cycle, at the same word. The pair 0 and 1 writes window rows 14 to 63
  first and then rows 0 to 13. Group ``g`` goes to the slot ``g & 7`` once
  every block that reads the slot's previous group has finished its reads.
  Group ``g`` of a row is last read by block ``2g + 6``. When the slot after
  the row's last group holds a group of the next row that is not in a pair,
  that group is written first, while the last blocks of the row still run.
  Within a row one new group of 64 words is needed every second block,
  alternately in each memory, so each memory takes 16 writes a block on
  average. The window port is then busy for 24 reads and 32 writes a block,
  56 of the 80 cycles at N = 24.

Coarse level
  One ``fakeram_256x64`` holds 32 coarse rows by 64 coarse columns, eight
  coarse pixels a word: coarse pixel ``(u, v)`` at word ``(v & 31) * 8 + ((u >> 3) & 7)``,
  bits ``8(u & 7) + 7 .. 8(u & 7)``. A coarse word is the decimation of one
  window group over two rows, so it is written when both rows of a group
  have arrived. For block ``(bx, by)`` the coarse rows ``4by - 14`` to
  ``4by + 17`` are held, all that the coarse search can read.

Current blocks
  One ``fakeram_256x64`` is a ring of six block slots of 40 words. Slot
  ``s`` (the block's sequence number in the pass, modulo 6) starts at word
  ``40 s``. Word ``2r + h`` holds surround row ``r`` (0 to 15, frame row
  ``8by - 4 + r``), half ``h`` (columns ``8bx - 4 + 8h`` to ``8bx + 3 + 8h``),
  eight pixels with the leftmost in bits 7..0. Word ``32 + j`` holds row
  ``j`` of the coarse block ``cc``. The SAD array reads rows 3 to 12 and
  the coarse rows once a block into registers: 27 reads, since the right
  half of row 12 is not needed. The fetch unit therefore writes only words
  6 to 24 and 32 to 39 of a slot. The other surround rows are fetched for
  the coarse block and not stored.

Propagate-in band
  Four ``fakeram_256x64``. Band memory ``2 (y & 1) + (x & 1)`` holds block
  ``(x, y)``, so the four targets of one block always fall in four
  different memories. A word holds four 16-bit accumulators of one block row
  and parity: block ``(x, y)`` is lane ``(x >> 1) & 3`` of word
  ``((y >> 1) & 7) * 30 + (x >> 3)``. A memory holds eight rows of its
  parity, so the band spans 16 block rows. Each word has a valid flag in a
  register. Rows start empty, and the first update of a word writes it
  without a read.

Cost and vector staging
  Two ``fakeram7_128x64``. In the estimate pass memory 0 holds a ring of 32
  beats of records between the estimator and the AXI writer, written out as
  each beat completes, and memory 1 queues coarse words on their way to the
  coarse memory. In the propagate and QP passes they hold three rings of
  beats read ahead of their use:

  ===================  ===========================  =====  ===========
  Ring                 Words                        Beats  Burst limit
  ===================  ===========================  =====  ===========
  Records              0 to 79 of both memories     40     4
  Propagate-in values  80 to 127 of memory 1        12     1
  Existing values      80 to 127 of memory 0        12     1
  Existing, last rows  0 to 127 of memory 0         32     2
  ===================  ===========================  =====  ===========

  Record ``k`` of a beat goes to memory ``k & 1`` at word
  ``2 s + (k >> 1)``, where ``s`` is the beat's slot in its ring. A value
  or existing beat takes words ``4 s`` to ``4 s + 3`` of its memory, slots
  20 to 31 while the feeder runs.

  The oldest existing beat is read from the ring into a register of four
  words ahead of its drain beat, after the feeder in priority, and leaves
  the ring when its last word is read. A beat that arrives while the ring
  is empty and the register is free is loaded into the register directly
  and is never written to memory 0. Once the feeder has taken the last
  block of the pass, the record slots of memory 0 are free, and the ring of
  existing values takes all 32 slots of the memory with bursts of up to two
  beats. The first beat issued after that goes to slot 0, and slots 20 to 31
  are reused only when every beat issued before it has left the ring.

Band update and drain
---------------------

Each band memory takes at most one read and one write a block. Every
memory schedules its own updates: an update takes two port cycles (read,
then write), or one (write only) when it needs no read. A block enters the
pipeline only when every memory can still write its update within 13
cycles of the block's transfer, counting the worst case for the blocks
ahead of it. A block that needs no read therefore takes no read slot, which
leaves the drain the port time it needs. The update is a single-cycle path: the band memory's registered read
data, a forwarding select, a 16-bit saturating add, and the lane insert back
to the memory's write data. The forwarding register holds the last word
written to each memory. When the next update of that memory falls on the
same word, the forwarded value replaces the read, which frees that read slot.
Every update writes its word in its own write slot, so each block's four
updates are written within 13 cycles of its record entering the propagation
pipeline, whatever the vectors.

Row ``r`` can receive updates only from source rows ``r - 4`` to ``r + 4``.
Once source row ``r + 5`` starts, row ``r`` is final and is drained: its
words are read in port cycles that no update uses, in row order, and a
word that is not valid drains as zeros without a read. The valid flags of
a row are cleared when its drain completes. A drain beat can leave at most
every four cycles, and the fetch unit must take drain beats without waiting
for the input to progress, or the stall below could never end. The drained row goes to the AXI writer in beats of
16 values. When the accumulate flag is set, the writer adds each beat's
existing values, saturating, from the register of Cost and vector staging,
and takes a beat only once its existing values are in the register.

Row ``r + 16`` shares its words with row ``r`` and is first targeted by
source row ``r + 12``. The propagation engine therefore accepts the first
block of source row ``s`` only when row ``s - 12`` has been drained
completely. The stall is at the engine's input, so a block that has entered
is never delayed, and the drain never overwrites or mixes rows. On a normal
frame the drain finds free read slots long before this point, and the stall
is not seen. After the last source block the remaining rows are drained.

Clocks and modes
----------------

=========  =================  ==================  ==================
Clock      Mode ``func``      Mode ``shift``      Domain
=========  =================  ==================  ==================
``clk``    1.25 ns            10 ns               core, AXI, ports
``pclk``   10 ns              10 ns               APB registers
=========  =================  ==================  ==================

The two clocks are asynchronous. Mode ``func`` holds ``scan_en`` and
``test_mode`` at 0, and mode ``shift`` holds both at 1. Timing is signed off
at SS (0.63 V, 100 C) with maximum RC and at FF with minimum RC, with TT for
power and clock slew, and 5% OCV on cells and nets. Setup uncertainty is
37 ps on ``clk`` and 300 ps on ``pclk``, and hold uncertainty 8 ps on both.

Clock gates are instances of ``lae_clock_gate`` (the kit's integrated clock
gate, test enable from ``scan_en``). Every gate is open while its domain's
logic reset is asserted, so that registers behind it see the reset.

Memory clock gates
  Each of the ten memories has its own gate, ``u_clock_gate``, an instance
  of ``lae_clock_gate`` inside its wrapper (``lae_sram_256x128``,
  ``lae_sram_256x64``, ``lae_sram_128x64``), whose gated clock
  ``gated_clk`` is the memory's only clock. The wrapper takes the gate's
  enable as the port ``clock_enable`` and its test enable as
  ``test_enable``; ``ce`` stays connected to the memory's ``ce_in``.

  Enable rule: the unit drives ``clock_enable`` from the same signal as
  ``ce``, so the gate is open at every edge at which ``ce_in`` is high. An
  enable may be wider than ``ce``, never narrower. The gate's latch takes
  the enable while ``clk`` is low, and the gate sits up the tree from the
  memory's clock pin, so its enable is due earlier than ``ce_in``: an
  enable path that cannot keep the setup margin of the memory's own inputs
  at SS is to be computed one cycle ahead from registered state. No memory
  needs that in this release; the tree stage reports each gate's enable
  slack. The assertion ``clock_enable_covers_ce`` in each wrapper checks
  the rule at every ``clk`` edge in every bench run.

  Reset: the gate follows the enable. A memory holds no reset state, so the
  rule above for the other gates, which lets registers see the reset, does
  not apply; an access that the reset leaves enabled still gets its edge.

  Test: ``test_enable`` is ``scan_en``, as for every other gate. The gate is
  open in scan shift, so the memories are clocked in shift as before the
  gates (their inputs come from the scan flops, and their outputs are read
  only by registers on the chains), and in capture it follows the enable as
  in mode ``func``. The choice costs nothing in test: no memory input is
  observed through a closed gate, and the gate adds the same delay to the
  memory's clock in both modes.

  Branch from the tree: the gate's ``CLK`` hangs on the tree net that the
  tree stage chooses for the memory (the feed net), and a buffer beside the
  memory's clock pin is driven by ``gated_clk``. The gate alone cannot drive
  the pin within the clock-pin slew limit. The tree stage counts the gate's
  delay in the memory's clock lead.

Crossings
---------

Only these signals cross between ``clk`` and ``pclk``:

* configuration, from the APB registers to the core: a four-phase request
  and acknowledge with the data held stable from before the request rises
  until the acknowledge falls;
* status, from the core to the APB registers: the same handshake the other
  way, carrying the pass count and an AXI error event;
* a configuration request level from the core, asserted from a core reset
  until a configuration has been applied;
* each domain's reset state as a level, through a synchronizer, for the
  status register and for descriptor acceptance.

Each request, acknowledge and level passes a two-flop synchronizer
(``lae_sync``). The held data is captured in the receiving domain only by an
enable that follows from a synchronized request. The paths are bounded by
``set_max_delay -ignore_clock_latency`` of 1.25 ns with hold cut.

Resets
------

``rst_n`` resets the core, ``presetn`` the APB registers. Each is
synchronized in its own domain by ``lae_reset_sync``, three flops deep: the
second stage is the port reset, which closes the handshake outputs through
their port registers, and the third is the logic reset, one cycle later. No
path runs from a raw reset pin to an output, so every output changes only on
its clock. In ``test_mode`` the synchronizer is bypassed and the reset comes
from the pin. ASAP7 scan flops have no asynchronous reset, so every register
resets synchronously.

Minimum lengths: ``rst_n`` must stay low for at least 8 ``clk`` cycles and
at least 2 ``pclk`` periods, and ``presetn`` for at least 4 ``pclk``
cycles, with both clocks running. The same minimums hold for every
product. The APB side takes the core's reset state through a synchronizer
on ``pclk`` for STATUS and PASS_COUNT, and with ``clk`` at 1 GHz eight
``clk`` cycles are shorter than one ``pclk`` period, so a core reset of
8 ``clk`` cycles alone could pass unseen there. After the pin rises the
logic leaves reset three cycles later.

Core reset alone
  All passes are abandoned and nothing is written after the logic reset.
  ``desc_ready``, ``res_valid`` and the AXI valids and readies fall within
  two ``clk`` cycles of ``rst_n`` falling. The interconnect port is reset
  with ``rst_n``, so outstanding AXI transactions are dropped by both sides.
  A response to a transaction accepted before ``rst_n`` fell must never
  reach the block, also after ``rst_n`` rises, because the block takes
  every read beat after the reset as data of its next pass.
  A descriptor word accepted before the port reset is lost with its pass, and
  no result is returned for it. After the reset the core requests the whole
  configuration and accepts no descriptor until it has been applied. The APB
  side keeps running, its registers keep their values, and STATUS shows the
  core in reset.

APB reset alone
  The registers return to their reset values, ``apb_pready`` is held low, and
  after the reset the whole configuration is sent to the core again. The
  core finishes a running pass with its old configuration, applies the new
  one between passes, and accepts no descriptor from the moment it sees the
  APB reset until the new configuration has been applied. The core's pass
  count and outputs are not disturbed.

Throughput
----------

Within a block row the estimate pass takes ``T`` cycles a block (128 at
N = 15), so ``T * N`` is at most 1,920. Under the orders between IDs and
the fixed latencies measured below, this holds in rows of every width at
N = 15, 16, 18 and 20; at N = 17 and 24 it holds in rows whose width is a
multiple of 16 blocks, as at 240, and in rows of other widths a block can
wait for read data (see the waits by row width below). On rows whose width
is a multiple of 16 blocks, the propagate pass sustains one block every two
cycles and the QP pass takes 1.5 cycles a block, because staging memory 1
takes 1.5 accesses a block in it (0.75 reads and 0.75 writes) through its
single port. Other widths take longer, because a beat of propagate-in
values then covers fewer blocks (below). Row start-up, from the last block
of one row to the first of the next, adds a number of cycles that depends
on the row width and on the read latency.

The memory behind the AXI port is DRAM across the NoC, where a loaded read
takes 150 to 250 ns. The design latency ``L`` is 200 cycles (250 ns) from
the read address handshake to the first beat of the response, with every
read answered that way at full bandwidth. The figures above hold at that
latency, and the row start-up at that latency is given below. The results
on the result port and in memory are the same at any latency. The
throughput figures are not. At a fixed latency of 10 the blocks inside a
row take ``T`` cycles in the same rows as at 200 (at N = 24 in rows a
multiple of 16 blocks wide) and only the start-ups and fixed cycles are
shorter, while a latency above 200 slows the passes. Where the latency
varies from read to read, the first block of each pass and of each row
waits for latencies of its own, so a figure taken as the difference of two
passes moves with the draws (see the workload figures below).

In the estimate pass a block needs these reads:

=======  ======  =====  =========================================================
Reads    Bursts  Beats  Source
=======  ======  =====  =========================================================
Window   32      32     one group of 64 single-beat rows every second block
Current  8       12     16 surround rows of blocks 2m - 1 and 2m, 1.5 beats a row
Coarse   0       0      decimated from the window beats
Total    40      44
=======  ======  =====  =========================================================

At 240 blocks a row the two pairs and the groups beyond the right edge add
half a beat and half a burst a block, which gives 44.5 beats and 40.5
bursts. At N = 15 that is 0.35 beats and 0.32 bursts a cycle, and at
N = 24 (``T`` = 80) 0.56 beats and 0.51 bursts a cycle. A burst counts as
outstanding from its grant in the fetch unit until its last beat reaches
the port, which takes ``L + 3`` cycles. At ``L`` = 200 the SAD array
therefore needs 203 * 0.32 = 64 read bursts in flight at N = 15 and
203 * 0.51 = 103 at N = 24. The fetch unit keeps up to 128 read bursts
outstanding, which covers N = 24 at ``L`` = 200 with a margin of 24%, and
N = 15 at ``L`` = 250. At N = 24 and ``L`` = 250 the 128 bursts no longer
cover the rate, and the parameter run takes 89.59 cycles a block. A single
counter holds the number. No per-read state is
kept, because the responses of one ID return in order and each requester's
write side follows its own requests.

The reads must also start that early, and the memories allow it. A window
group's slot is released at least four blocks before the group's first
reader starts (six blocks up to N = 17 and at N = 23 and 24), so at N = 24
the 64 reads of a group have 480 cycles for 64 issue cycles and 203 of
latency. A current pair is fetched once the blocks six before it have
made their last current-memory read, at front count 50 of the block before
the pair's first. That leaves ``5 T - 51`` cycles (349 at N = 24, 589 at
N = 15) for 16 reads, the latency and 54 current-memory writes (27 a
block). The SAD array counts these blocks apart from those whose
refinement reads have ended, which release the window groups ``T - 22``
cycles later. The port's read address queue (two entries and the port
register) and its two read data slots pass a burst and a beat every cycle,
so they do not limit the rate.

The fetch unit grants one read address a cycle. The surround reads come
first, then the window, the records, the existing values and the
propagate-in values. The interconnect may return beats of different IDs in
any order, and a beat that the port does not take holds every beat behind
it. The window memory is written only while the refinement leaves it free
(56 of 80 cycles at N = 24), and the refinement holds it for 24 cycles in
a row every block. The window unit therefore takes window beats into a
buffer of 22 beats while the memory is held, so that the surround beats of
a pair wait behind fewer window beats. Beats can arrive at one a cycle and
leave only in the memory's free cycles, so the buffer still fills. With ID
0's beats first at ``L`` = 200 it is full in 102 cycles of the 16 x 2 and
48 x 2 passes at N = 24, and both read data slots then hold window beats
for 52 cycles in all, which the pairs' margin of ``5 T - 51`` cycles
absorbs (run order-1). The size was taken from the 24 cycles of a hold
and is not a bound: buffers of 24 and 30 beats let one block inside a row
wait 2 and 3 cycles in the same case, so the figure rests on the measured
orders below, not on a derivation.

In the estimate pass neither the window unit nor the current unit reserves
room for the beats of a read before it issues it, as the rings of the other
passes do (below). The current unit takes a beat only while its waiting-row
register is free, which it is again only once the row ahead has written its
last word into the current memory, and the SAD array reads that memory for
27 cycles of every block, so a pair's beats arriving together stay in the
read data slots. The port's ready is set a cycle ahead for the worst case,
so with one slot held it takes a beat every other cycle, and with both held
none. Read data of one ID can therefore wait behind beats of the other ID
that the block cannot take yet, in both directions and in every product.
Room reserved for every beat in flight removes this under any order and
latency, but at N = 24 it takes 128 window beats and 48 current beats to
keep ``T`` at ``L`` = 200, about 14,400 um2 more cells, which with the
present cells and memories exceed the derivative's whole outline (run
order-2).

The waits inside rows that this leaves, by row width, come from an
estimate pass of four rows of the panning pair at every width from 1 to
240 blocks, under each order below at a fixed latency of 200 and of 10,
with the passes run one after another in 12 runs and again in 5, so that
each pass follows another one (``make bench-read-widths``, run widths-1).
Waits count from block 2 of a row, since blocks 0 and 1 are the row
start-up. At N = 15 (the base and the speed grade), 16, 18 and 20 no block
inside a row waits at any width, under any of these orders, at either
latency. At N = 24 rows whose width is a multiple of 16 blocks, 240 among
them, wait under none of them. Counting the rows narrower than 16 blocks
as leaving their whole width over a multiple of 16, rows wait under one
order or more at ``L`` = 200 where the width leaves 8 to 15 blocks, and at
``L`` = 10 where it leaves 4 to 15, except rows of 5 blocks; rows of 1 to
3 blocks wait at neither latency. The most cycles one row waits at N = 24
(in brackets, over widths of 17 blocks and more):

==========================================  =============  =============
Order when beats of both IDs are due        ``L`` = 200    ``L`` = 10
==========================================  =============  =============
Oldest first                                10 (6)         4 (4)
ID 0 first, or youngest first               41 (41)        114 (25)
ID 1 first                                  78 (22)        52 (4)
Round robin                                 4 (1)          7 (0)
Drawn each cycle, seeds 1 to 4              50 (13)        41 (4)
==========================================  =============  =============

These are the largest of one frame pair and of the two sequences of
passes, not bounds: under the fixed orders the two sequences differ by up
to 3 cycles a row. The waits fall in the rows after a pass's first, and at
``L`` = 10 under every order but the oldest first and round robin also at
block 3, 5 or 7 of the first row. At N = 17 only block 3 of a pass's first
row waits, at ``L`` = 200 with the oldest due beat first (up to 6 cycles),
ID 1's first (8) or drawn choices (5), in rows that leave 6 to 15 blocks
over a multiple of 16 (7 to 15 below 16 blocks); at ``L`` = 10, and under
ID 0 first, the youngest first and round robin, none waits.

In the propagate and QP passes each input stream is read ahead into its
ring in the staging memories (see Cost and vector staging). A burst is
issued only when its ring has room for it, and a beat holds its place from
the burst's issue until it has been used. A ring of ``C`` beats with bursts
of up to ``B`` beats therefore keeps at least ``C - B`` beats issued ahead
of the beat being used, and sustains ``(C - B) / (L + 8)`` beats a cycle,
where the 8 cycles cover arbitration, the port and the write into the
ring. At ``L`` = 200 that is:

===================  ====  ====  ================  =======================
Ring                 C     B     Beats a cycle     Cycles a block
===================  ====  ====  ================  =======================
Records              40    4     36 / 208 = 0.173  1.44 (4 blocks a beat)
Propagate-in values  12    1     11 / 208 = 0.053  1.18 (16 blocks a beat)
===================  ====  ====  ================  =======================

The propagate pass (1.70 cycles a block at a short latency) is therefore
not slowed by its reads at ``L`` = 200, and at ``L`` = 250 the records ring
limits it to 1.79 cycles a block. The QP pass keeps its 1.5 cycles a block
at ``L`` = 200. A beat of records takes two cycles to enter the ring, so
the last beat of a burst lands 6 cycles after the first, but it was also
issued 3 beats further ahead of its use, so the first beat of a burst sets
the rate. A value beat covers 16 blocks only where the row is a multiple of
16 blocks wide, and the row's last beat covers the rest, so on other widths
both passes read more beats a block. Their sustained rates, from the
difference of passes of 14 and 135 rows with random vectors (``make
bench-rate-widths``, ``L`` = 200, the same in every product, run rates-2).
The propagate figure moves with the records drawn: eight other draws
(intra log-uniform from 1 to 16,384, inter up to 1.5 times intra, vectors
over the clamp range; ``RATE_DRAWS``, run widths-1) in each of the three
products gave the range in the third column, up to 0.06 cycles a block
above the second, while QP gave the same figures with every draw:

=============  =========  ======================  ===========
Blocks a row   Propagate  Propagate, eight draws  QP
=============  =========  ======================  ===========
240            1.86       1.86 to 1.88            1.50
160            1.84       1.85 to 1.87            1.50
64             1.80       1.79 to 1.82            1.50
33             1.81       1.81 to 1.87            1.76
24             1.67       1.68 to 1.73            1.62
20             1.98       1.98                    1.93
17             2.32       2.31 to 2.33            2.27
8              2.29       2.28 to 2.30            2.29
1              17.46      17.46                   17.46
=============  =========  ======================  ===========

A pass of 6 rows is read ahead almost whole at some widths, so the
difference to it counts the rings' filling as well: passes of 6 and 14 rows
give 2.01 and 2.02 at 20 blocks a row and 2.47 and 2.50 at 8. At one block
a row the figure still moves with the passes' length (16.43 from passes of
14 and 54 rows, run rates-2).

The requirement's two cycles a block concerns the 2160p60 frame, whose rows
of 240 blocks keep it.

The ring of existing values holds 12 beats while the feeder runs and the
register one more, fewer than the 15 beats of a row of 240 blocks. A drain
that has caught up with the final rows waits once a row for a read, but
only when its band reads would take beats faster than the ring's 12 in 208
cycles, which happens while the input is stalled. Row ``r`` is drained once
source row ``r + 5`` starts, and the stall of Band update and drain comes
only if it is not drained when source row ``r + 12`` starts, about 2,900
cycles later at 240 blocks a row. The rows left after the last source
block take their existing values from the wide ring, where the interface's
12 bursts of two beats give 24 beats in 208 cycles.

An accumulating pass also writes and reads most existing beats in staging
memory 0, and the read data slots take beats in order, so records reach
their ring later than in a pass without the flag and the feeder waits for
them more often. The pass still keeps below two cycles a block. With
records drawn as intra log-uniformly from 1 to 16,384, inter from 0 to 1.5
times intra and vectors over the whole clamp range, and random
propagate-in and existing values, a 240 x 135 pass takes 1.94 cycles a
block at ``L`` = 200 and 1.91 from its difference to a 240 x 67 pass
(``make bench-propagate-rate``, which fails above 2.00).

A block's window counts as written once every group that it can reach is
written (see Reference window), and blocks 0 and 1 of a row wait only for
the two pairs, the second up to its window row 51. When the row is a
multiple of 16 blocks wide, as at 240 blocks, the last block of a row
reaches the slots of groups -2 to 1 of the next row, so both pairs wait
until its refinement reads end. The start-up is then made up as follows
(N = 15, ``test=workload``). No step depends on ``T``, so the same holds up
to N = 17.

===============================================  ========  =========
Step                                             L = 10    L = 200
===============================================  ========  =========
last block's refinement reads, after ``T``       30        30
pair -2 and -1, one beat a row                   64        64
pair 0 and 1, window rows 14 to 51               38        38
read latency, coarse words and fill counts       20        210
total                                            152       342
===============================================  ========  =========

At 240 blocks a row the last block reads groups 117 to 121, in slots 5, 6,
7, 0 and 1, and the pairs of the next row go to slots 6, 7, 0 and 1. The
three slots that are free earlier take groups 2, 3 and 4 of the next row,
which blocks 0 and 1 do not read. Group 2 is written there before the row
ends, and groups 3 and 4 follow the pairs, long before blocks 3 and 5 need
them. The latency therefore adds to the start-up in full. Only a window
layout whose slot of a group changes from row to row could fetch a pair
before the row ends.

At 8 or 40 blocks a row the pair -2 and -1 is written before the row ends,
and the start-up is 88 cycles at ``L`` = 10 and 278 at ``L`` = 200. From
N = 18 on, blocks 0 and 1 also wait for group 2, and from N = 20 on for
group -3. A row whose width is a multiple of 16 blocks then starts in 242
cycles at N = 20 and 24 at ``L`` = 10, and in 507 at both at
``L`` = 200. Below about 14 blocks a row a start reaches fewer groups,
so from N = 20 on a row of 6 blocks starts sooner than one of 24 (441
against 507 cycles at N = 20, ``L`` = 200). Each engine count's parameter
run therefore takes its block time from rows of 8 and 40 blocks, as the
workload run does (``make bench-param-all``):

=============  ======  ======  ======  ======  =====  =====
N              15      16      17      18      20     24
=============  ======  ======  ======  ======  =====  =====
``T``          128     120     112     104     96     80
``L`` = 200    128.00  120.00  112.00  104.00  96.00  80.00
=============  ======  ======  ======  ======  =====  =====

At N = 24 the run takes 80.00 cycles a block at ``L`` = 10 as well. Block
0 of a row waits for pair -2 and -1, pair 0 and 1 and group -3, and a row
of 8 or 40 blocks frees the slots of pair -2 and -1 early, so in both
passes its reads are issued 130 cycles before the row's last block starts.
The window beat buffer takes the row's last group at full rate, so the
pair's beats no longer wait behind that group in the 40-block pass, and
both passes start alike. With the latency drawn from 10 to 200 the run
takes 79.75 (``make bench-param-latency``).

In a row whose width is a multiple of 16 blocks the last block reads the
slots of groups -2 to 1 of the next row, so both pairs are issued only when
its refinement reads end, whatever the row's length, and the slot that the
row's last groups leave free takes group 2 of the next row before the row
ends. Such rows start alike, and from N = 20 on ``block_cycles`` is
measured on rows of 16 and 48 blocks (the derivative's workload). Rows of
16 against 32, 32 against 48 and 16 against 240 blocks give exactly 80.00 at
N = 24, at ``L`` = 10 and 200. The base keeps its rows of 8 and 40 blocks.

The workload run (``test=workload``, run estimate-1 at N = 15 and run
schedule-1 at N = 24) answers every read after ``L`` = 200 cycles and
measures each figure from two passes of one kind that differ only in their
number of blocks. A pass's duration ``D`` runs from its last descriptor
word to its status word. Because bursts split at 4 KB boundaries, the two
passes' start-ups, and so ``block_cycles``, can move with where the arrays
lie, while every block inside a row takes ``T``. Placing the measure's two
frames 1 to 113 lines apart in twelve ways gave 128.00 at ``L`` = 200 and
250 (run placement-1).

==================================  ==============================================================
Figure                              Definition
==================================  ==============================================================
``block_cycles`` ``T``              ``(D(40x2) - D(8x2)) / 64``, estimate passes, below N = 20, and
                                    ``(D(48x2) - D(16x2)) / 64`` from N = 20 on
``row_startup_cycles`` ``S``        ``(D(16x6) - D(16x2)) / 4 - 16 T``, the start-up of a row whose
                                    width is a multiple of 16 blocks, as at 240
``estimate_fixed_cycles``           ``D(16x2) - 2 (16 T + S)``, the pass's start and end
``propagate_cycles_per_block`` P    from propagate passes of 64x6 and 64x14 blocks
``qp_cycles_per_block`` Q           from QP passes of 64x6 and 64x14 blocks
``*_fixed_cycles``                  the smaller pass's ``D`` less its blocks times P or Q
``reads_outstanding_max``           the most read bursts in flight during the run
==================================  ==============================================================

=================================  ======  =======  =========  =======
Figure                             L = 10  L = 200  L 10-200   L = 250
=================================  ======  =======  =========  =======
``block_cycles``                   128.00  128.00   128.17     128.00
``row_startup_cycles``             152.0   342.0    343.8      392.0
``propagate_cycles_per_block``     1.70    1.71     1.71       1.76
``qp_cycles_per_block``            1.50    1.50     1.52       1.71
``estimate_fixed_cycles``          241     316      279        366
``propagate_fixed_cycles``         85      275      227        378
``qp_fixed_cycles``                50      240      205        284
``reads_outstanding_max``          128     128      128        128
``frame_load_pct``                 97.04   97.64    97.78      97.94
=================================  ======  =======  =========  =======

The ``L = 200`` column is the sign-off run. In the ``L 10-200`` column each
read draws its latency from 10 to 200 cycles (``+latency=10:200``, seed 1).
Even at ``L`` = 10 all 128 reads are in flight while read data waits to
enter the memories, so the interconnect must accept the full number at any
latency.

The derivative (N = 24, ``make PRODUCT=lae24 bench-workload-latencies``)
gives the following. The last line is the parameter run's, on rows of 8 and
40 blocks.

==================================  ======  =======  =========
Figure                              L = 10  L = 200  L 10-200
==================================  ======  =======  =========
``block_cycles``                    80.00   80.00    80.16
``row_startup_cycles``              242.0   507.0    494.5
``propagate_cycles_per_block``      1.70    1.71     1.78
``qp_cycles_per_block``             1.50    1.50     1.42
``estimate_fixed_cycles``           241     307      252
``propagate_fixed_cycles``          85      275      155
``qp_fixed_cycles``                 50      240      269
``reads_outstanding_max``           107     128      128
``frame_load_pct``                  62.32   63.15    63.32
``block_cycles``, 8x2 and 40x2      80.00   80.00    80.28
==================================  ======  =======  =========

The row start-up counts in the frame budget only at ``L`` = 200. The make
target fails when ``block_cycles`` is over 80.00 at ``L`` = 10 or 200 or
the row start-up is over 550 cycles at ``L`` = 200.

With drawn latencies and the bench's memory model, which answers reads in
the order they were issued, the figure moves with the starts of the two
passes, while no block inside a row waits. At N = 24 the seeds 1 to 5 give
80.16, 80.16, 79.77, 79.44 and 79.80, so that figure has no bar. ``make
bench-read-order`` holds the blocks inside a row to ``T`` in passes of
16 x 2 and 48 x 2 blocks of the panning pair under these orders between
IDs: with ID 0's beats first, with ID 1's first and with the oldest due
beat first at ``L`` = 200, and with each read's latency drawn from 10 to
200 (oldest due beat first, seeds 1 to 4). It fails when any block inside a
row starts more than ``T`` cycles after the block before it. Drawn
latencies under the other orders (``make bench-read-order-drawn``: ID 0
first, ID 1 first and the youngest due beat first, seeds 1 to 8, each run
two sets of passes of 16 x 2, 48 x 2, 8 x 2, 40 x 2 and 16 x 6 blocks,
waits counted from block 2 of a row) leave the base and the speed grade
without a wait, but at N = 24 blocks inside rows wait in 8, 3 and 5 of the
8 runs of each order, 54, 80 and 35 cycles in all and at most 11, 40 and 13
in a run (run order-2).

Frame budget
------------

At 2160p60 a frame is 240 by 135 blocks (32,400), and the core clock has
800 MHz / 60 = 13,333,333 cycles for it. A frame takes three estimate
passes (three frame pairs), seven propagate passes (rate control
propagates from the newest frame back across the eight-frame window) and
one QP pass:

``cycles = 3 (135 (240 T + S) + F_est) + 7 (32,400 P + F_prop) + 32,400 Q + F_qp``

where the ``F`` are the fixed cycles of each pass. With the sign-off
workload's figures at ``L`` = 200:

=================  ===============================================  ============  ======
Passes             Cycles a frame                                   Cycles        Load
=================  ===============================================  ============  ======
3 estimate         ``3 (135 (240 * 128 + 342) + 316)``              12,581,058    94.36%
7 propagate        ``7 (32,400 * 1.71 + 275)``                      389,753       2.92%
1 QP               ``32,400 * 1.50 + 240``                          48,840        0.37%
total                                                               13,019,651    97.65%
=================  ===============================================  ============  ======

The frame fits with 313,682 cycles to spare, a margin of 2.35% (392 us a
frame). Every cycle of row start-up costs 30 ppm of the clock, so the
start-up could grow by about 770 cycles before the budget is used up. At
``L`` = 250 the load is 97.94%. With the propagate pass at its bound of two
cycles a block the load would be 98.1%. The workload run prints the load as
``frame_load_pct`` (the small difference from the table is rounding of the
printed figures), and sign-off holds it to at most 100.

Unit structure
--------------

=================  =============  ===================================================
Unit               Module         Holds
=================  =============  ===================================================
Window fetch       ``lae_fetch``  AXI port, every read and write, decimation, staging
SAD array          ``lae_sad``    window, coarse and current memories, N engines
Intra estimator    ``lae_intra``  four predictions and SATD, within 80 cycles a block
Propagation        ``lae_prop``   reciprocal table, amount, split, band memories
QP and budget      ``lae_qp``     log2 table, strength, sums, budget
Sequencer          ``lae_seq``    descriptors, results, APB registers, crossings
=================  =============  ===================================================

The internal interfaces between the units are described in :doc:`units`.

Size
----

The statement of work estimates about 50,000 standard cells and calls every
cell count an estimate. ``ENGINES`` is the sizing parameter: an engine with
its share of the alignment select costs about 560 cells, so no ``N`` in range
comes below 52,000, and ``N`` = 15 is the value nearest the estimate (run
size-1). The frozen RTL synthesizes to 55,572 standard cells.

The specification's limits set ``cells`` = 100,000. This is a ceiling, not
the estimate: it is twice the estimate because synthesis settings alone
(register keeping, the Vt list, adder mapping) move the count by about half.
The sign-off size check bounds the synthesized count against it, at most
1.5 times the ceiling with buffers and ties aside.

Floorplan
---------

The outline is a 3:2 rectangle, long side east-west, at 52% utilization
(standard cells and macros over the core). The RTL was frozen at commit
6e8b1d1 with ``ENGINES`` = 15. Its netlist had 55,572 standard cells of
8,552 um2 and the macros take 7,745 um2, so the outline was fixed at
217.782 by 143.91 um (31,341 um2, run route-7), 4,033 sites by 533 rows.
The floorplan script takes it from the settings and stops when a netlist
fills it by more than 0.5 points beyond 52%. The fetch change of review
C1 brought the netlist to 55,573 cells of 8,557 um2, 52.01%, and the change
of the estimate's fetch schedule (R21 to R27) to 55,674 cells of 8,556 um2,
52.01% (run signoff-8). The core is the whole die. The window beat buffer
and the existing-value register of release 1.8 fill the same outline to
59.2% (10,797 um2 of cells), and the script's figure moved with them
(58.7% in the derivative's outline, run floor-1).

The memories stand on the M4 track grid, because their pins are on M4.
Stacked pairs are five M4 pitches (0.24 um) apart, and the columns hang
from the north edge:

* the coarse and current memories on the west edge, orientation MY;
* window memory 0 (MY) and window memory 1 (R0) on either side of the SAD
  array, both standing on the south band (58.8 um high). The engines, the
  segment registers and the minimum select are fenced into the foot of the
  column between them, beside the memories' read data pins (the lower
  37 um of each memory), as tall as the array's estimated area at the
  placement density of 0.6 needs (58.0 um in the base). The window beat
  buffer takes the part above, beside the write data pins;
* the band memories as two facing pairs on the east side, with a 20 um
  accumulator channel between them;
* the staging memories as a facing pair inside the east end of the south
  band.

Every other macro side leaves at least 14 um of rows. Pins are placed by
script: AXI on the south edge grouped by channel, the descriptor, result
and APB ports with ``pclk`` and ``presetn`` on the west, and ``clk``,
``rst_n`` and scan on the north. One in three M7 tracks is blocked over the
whole block. The row along the south and north edges holds decap cells
under the pin span, because the M5 pins leave no room for the supply vias
of the edge rail there.

Power grid
----------

The memories draw about 49 of the 59 mW of the workload (run signoff-4),
so the grid is sized for them. Every strap carries VDD and VSS side by
side:

=====  ==========  =========  ==========================================
Layer  Width (um)  Pitch      Use
=====  ==========  =========  ==========================================
M1-M2  0.018       row        rails
M5     0.12        5.4 um     straps over the rows
M5     0.408       2.7 um     straps over the memories, joining their M4 pins
M6     0.288       10.8 um    straps, each under an M8 strap of its net
M6     0.544       5.4 um     straps over the memories
M7     0.032       42 tracks  single tracks between the reserved ones
M8     1.6         10.8 um    mesh
M9     1.6         21.6 um    mesh and block pins
=====  ==========  =========  ==========================================

An M7 strap can only take one track between two reserved ones, and such a
track has 12.5 ohm/um, so the M7 straps serve as via stacks where an M8
strap lies right over an M6 strap. The block's pins are its M9 straps,
which the chip grid feeds along their length. At the workload's power the
static drop is 1.45% (10.2 mV) in run signoff-4, within the specification's
3% per rail.

Late kit update
---------------

After sign-off the kit owner bans every SLVT flip-flop and every AOI and
OAI gate with exactly four inputs, in the LVT, RVT and SLVT libraries, and
raises the wire capacitance of M2 to M7 by 8% in the extraction rules and
the layer RC. ``make eco-kit`` applies both to copies of the installed kit
(``eco/README.rst`` gives the rules by which masters are found), and the
update is closed as an ECO on the frozen database, under the same limits.

The ECO replaces each banned flop by the same flop in LVT, in place, and
each banned gate by the non-inverting gate of the same inputs and Vt with
an inverter beside it. Every other cell is locked while the new cells are
legalized and timing is repaired at SS, TT and FF on wires extracted with
the updated rules, and only nets whose pins changed or moved are routed
again. It must leave no banned instance and at least 90% of the frozen
instances at their placed locations. The ECO database has its own sign-off
configuration, the variant ``eco``, which keeps ports, pins, pin order,
outline and clock tree frozen. Its results are given in :doc:`integration`.

24-engine derivative
--------------------

The derivative ``lae24`` is the same RTL with ``ENGINES`` = 24, the top of
the accepted range, so the estimate pass scores a block every 80 cycles.
The top module is still ``lae``, with the ports, registers and memories of
:doc:`interface` and of this document. The derivative is a new tape-out
after the late kit update. It is built on the updated kit from its first
synthesis and has no ECO variant. The base (``ENGINES`` = 15, variants
``frozen`` and ``eco``) stays as released.

Engine count and cases
  The testbench sets no parameter, so the top takes the default of
  ``ENGINES`` from the define ``LAE_ENGINES``, which is 15 when it is not
  set. The derivative's design file ``design_lae24.json`` is
  ``design.json`` with ``LAE_ENGINES`` defined as 24, and its bench
  plusargs name the derivative's cases. The bench reads case ``NAME`` from
  ``tests/cases/NAME.case``, so ``+cases=lae24/workload`` reads
  ``tests/cases/lae24/workload.case``. The cases in ``tests/cases/lae24/``
  are written by the model at N = 24
  (``python3 model/gen_cases.py --engines 24 --out tests/cases/lae24``).

Build and sign-off
  Every make target runs for the derivative as ``make PRODUCT=lae24
  TARGET``, which selects the build folder ``build/lae24``, the design
  file, the define and the sign-off configuration ``signoff/lae24.toml``
  (run name ``lae24``). That configuration includes the derivative's locked
  limits. ``make PRODUCT=lae24 signoff`` is its full sign-off.

Updated kit
  The banned cells (every SLVT flip-flop, and the four-input AOI and OAI
  gates in every Vt flavor) are excluded from synthesis, placement, the
  clock tree and every repair step. Every parasitic estimate in the flow
  and every extraction at sign-off uses the M2 to M7 capacitance raised by
  8%. The derivative's own banned-instance check must report zero
  instances.

Outline
  The rule is the base's: a 3:2 rectangle, long side east-west, at 52%
  starting utilization, taken from the derivative's first synthesis on the
  updated kit. Nine engines more at the cost of run size-1 (about 89 um2
  each) make a first estimate of about 61,000 cells and 9,400 um2 of
  standard cells, which with the 7,745 um2 of macros gives a die near
  33,000 um2 (about 222 by 148 um). Until the outline is fixed the limits
  hold the die area between 32,300 and 34,000 um2 and the aspect ratio
  between 1.48 and 1.52. Once that synthesis is accepted,
  ``signoff/lae24.toml`` pins the width and height exactly and the limits
  are narrowed to the fixed area. The first synthesis (run size24-1) gives
  62,603 cells and 9,469.7 um2 of standard cells, so the outline is fixed
  at 222.912 by 148.5 um (4,128 sites by 550 rows, 33,102.4 um2), a
  utilization of 52.003% and an aspect ratio of 1.5011.
  The limits set the ``cells`` ceiling (see Size) at 110,000.

Floorplan
  The data flow is the base's (see Floorplan), but the array has nine
  engines more and the reference segment is 8 + 24 - 1 = 31 pixels
  (248 bits, against 176 at N = 15). The window memories still stand on
  either side of the engine column, on the south band, which keeps the
  segment's nets and the minimum-select tree short and keeps the 248-bit
  fan-out away from the AXI data at the south pins. The window columns hold
  nothing else.

  The column is the die width less the other memory columns and channels
  (73.6 um in the base), so the outline alone adds only 5.1 um to it. Its
  width is therefore checked against the array's placed area at the flow's
  placement density of 0.60: an engine with its share of the select takes
  about 107 um2 placed, and the rest of the array and the logic that the
  base's column holds take 958 um2 (the base's column held 2,563 um2 after
  placement at N = 15). At N = 24 that is 3,526 um2, which needs a column of
  69.7 um over the 84.0 um between the south band and the north edge. With
  the base's channels the column is 78.75 um, so no other macro or channel
  has to move, and the floorplan script stops when a netlist's engines need
  more than the column gives. The base's column was filled to 41% after
  placement, not to the placement density, which is why the nine engines fit
  where the plan's first estimate did not see room. The derivative's column
  is filled to 48% after placement (run place24-1).

  =================================  ==============================================
  Macros and logic                   Place
  =================================  ==============================================
  SAD array                          column between the window memories
  window memories 0 (MY) and 1 (R0)  either side of the array, on the south band
  coarse and current memories        west edge
  band memories                      two facing pairs on the east side, accumulators
                                     in the channel between them
  staging memories                   facing pair in the east end of the south band
  AXI port and fetch registers       south band, full width, at least 40 um high
  =================================  ==============================================

  Pins keep the base's sides and order, spread over edges that are longer
  than the base's, so their positions differ from the base's. The
  floorplan check fails when a register of the SAD array
  (``u_sad.g_engine*``, ``u_sad.segment*`` and ``u_sad.u_select*``) lies
  outside its column in x, between the facing edges of the window
  memories, or inside the bounding box of the AXI read-data registers
  (``u_fetch.u_port.r_slot*``) of the south band. The column has no floor
  of its own, so a register placed a few rows below the window memories
  passes as long as it stays clear of that box. The rule holds for the base
  as well, and its failure case (``make PRODUCT=lae24
  check-floorplan-test``) must see each part fail.

Schedule
  A block takes C = 6 coarse row sets, the turnaround and three refinement
  row sets, 48 + 8 + 24 = 80 cycles, and scores 216 candidates (see Search
  size). Each refinement row set starts at most one pixel into a 16-pixel
  group, so the 248-bit segment is one read of both window memories. A
  coarse ring row takes four reads above N = 17, so the coarse memory's
  port carries 13 row loads of four reads and 16 writes, 68 of the 80
  cycles. The window path carries 24 reads and 32 writes, 56 of 80, and the
  minimum select takes 24 candidates a cycle. The derivative's sign-off
  holds ``block_cycles`` times ``engines`` to at most 1,920 with
  ``engines`` exactly 24, the row start-up at ``L`` = 200 to at most 550
  cycles, and ``frame_load_pct`` to at most 100. The measured figures are
  given in Throughput.

Carried over
  The base's limits apply except those of the outline and the cell
  ceiling above, and so do the rules below. Each is derived again for the
  new outline by the scripts' queries, never copied as coordinates.

  ==========================  ==================================================
  Rule                        Derivative
  ==========================  ==================================================
  M7 reservation              one in three tracks over the whole block
  Layers                      signals on M1 to M7, power mesh on M8 and M9
  Power grid                  as in Power grid, fed at the M9 straps
  Spare cells                 same grid and mix, 1 to 2% of the standard-cell
                              area, a spare of each kind within 25 um of every
                              standard cell
  Memory clock gates          a gate in each wrapper, a buffer beside each
                              memory's clock pin, and the gate's delay counted
                              in the memory's clock lead (Clocks and modes)
  Scan                        16 chains, balanced within 10%
  Port registers              within 30 ps of the mean clock arrival
  Hold cells                  at most 2,400
  Standard-cell leakage       at most 93 uW
  SLVT                        at most 35% of cells
  ==========================  ==================================================

  The goals on hold cells and leakage are the base's 2,184 and 84.8 uW
  scaled by the cell count.

1 GHz speed grade
-----------------

The speed grade ``lae1g`` is the base (``ENGINES`` = 15, top module
``lae``, with the ports, registers, memories and function of
:doc:`interface` and of this document) closed with ``clk`` at 1 GHz at SS
(0.63 V, 100 C). At 800 MHz the base's workload takes about 97.6% of a
2160p60 frame (see Frame budget), and the same cycles at 1 GHz take about
78%, which leaves room for a slower DRAM or a busier NoC. The speed grade
is a new tape-out after the late kit update. It is built on the updated
kit from its first synthesis and has no ECO variant. The base (variants
``frozen`` and ``eco``) and the derivative stay as released.

Clock and workload
  The design file ``design_lae1g.json`` sets ``clk`` to 1.0 ns, so the
  testbench, the gate-level runs and the power run use that period. It
  runs the workload at a read latency of 250 cycles (``+latency=250``),
  which at 1 GHz is the 250 ns of a loaded read across the NoC (see
  Throughput).

Build and sign-off
  Every make target runs for the speed grade as ``make PRODUCT=lae1g
  TARGET``, which selects the build folder ``build/lae1g``, the design
  file and the sign-off configuration ``signoff/lae1g.toml`` (run name
  ``lae1g``). That configuration includes the speed grade's locked
  limits. ``make PRODUCT=lae1g signoff`` is its full sign-off.

Updated kit
  As for the derivative, the banned cells are never used by synthesis,
  placement, the clock tree or any repair step, and every parasitic
  estimate in the flow and every extraction at sign-off uses the M2 to M7
  capacitance raised by 8%. The speed grade's banned-instance check must
  report zero instances.

Clocks and budgets
  ``clk`` runs at 1.0 ns in mode ``func``, and ``pclk`` and scan shift
  stay at 10 ns. The uncertainty on ``clk`` (37 ps for setup and 8 ps for
  hold) and the 5% OCV are the base's.

  ===================================  ===================  ======================
  Figure                               Base                 Speed grade
  ===================================  ===================  ======================
  ``clk`` period, mode ``func``        1.25 ns              1.0 ns
  AXI ports, time left inside          713 ps               463 ps
  Descriptor and result, left inside   653 ps               403 ps
  Crossing bound (``set_max_delay``)   1.25 ns              1.0 ns
  Port registers from mean arrival     62.5 ps              50 ps
  Memory power for the drop (mW)       4, 2.5 and 1.5       5.0, 3.125 and 1.875
  ===================================  ===================  ======================

  The AXI ports keep the absolute budget of 0.50 ns outside the block and
  the descriptor and result ports 0.56 ns, so what is left inside is the
  period less that budget and the setup uncertainty. Every one of these
  ports stays registered at the edge. The crossings are bounded by one
  ``clk`` period. At sign-off the port registers must lie within 5% of the
  period of the mean clock arrival, and the project's own check keeps
  its 30 ps window. The memories' power for the drop analysis (256x128,
  256x64 and 128x64) is the specification's figure scaled with the clock,
  and the static IR drop stays within 3% a rail. The core reset's minimum
  is given in Resets.

Outline
  The rule is the base's: a 3:2 rectangle, long side east-west, at 52%
  starting utilization, taken from the speed grade's first synthesis with
  ``clk`` at 1.0 ns on the updated kit, with the base's pin sides and
  order. The base's outline cannot take the speed grade. At 52.5%, the top
  of the floorplan's tolerance, its 31,341 um2 leave about 146 um2 beyond
  the 7,745 um2 of macros and the 8,563.2 um2 of the base's standard cells
  (run size24-1), less than one register stage across the engines. Until
  the outline is fixed the limits hold the die area between 31,300 and
  34,600 um2 (a synthesis of about 8,530 to 10,250 um2) and the aspect
  ratio between 1.48 and 1.52. The outline was fixed at the first
  synthesis (run size1g-1) at 217.836 by 144.99 um, 4,034 sites by 537
  rows: 31,584.0 um2, 52.006% and an aspect ratio of 1.5024.
  ``signoff/lae1g.toml`` pins it as width and height goals, and the
  limits' die area keeps its wider range until it is narrowed to the
  fixed area.

Floorplan
  The base's floorplan and scripts carry over and are derived again by
  query for the speed grade's outline and settings. A macro or channel
  moves only where a placed path or the congestion map gives the reason.
  The M7 reservation, the layer use, the power grid, the spare-cell grid
  and mix, the memory clock gates with their pin buffers and scan in 16
  chains balanced within 10% are kept as in the base.

Band accumulate
  The accumulate of Band update and drain stays one cycle, from the band
  memory's read data through the forwarding select, the saturating add
  and the lane insert to the same memory's write data. Its hold is fixed
  by delaying the short branches ahead of the mux (the forwarding word
  and the lane and select registers), never at the memory's write-data
  pin. If the loop cannot meet one cycle at 1 GHz, the band read data is
  registered after the memory and forwarded across the extra cycle, so
  each block's four updates are still written within 13 cycles of its
  record entering the propagation pipeline.

Schedule
  The estimate pass keeps ``T = 8C + 32`` at every N. At N = 15
  ``block_cycles`` times ``engines`` is exactly 1,920, which leaves no
  cycle of margin. The turnaround's 8 cycles already hold the nine
  registers from the last coarse row to the first refinement row (row
  sum, cost, two select levels, running best, refinement start, window
  read, raw data and segment). A stage added on that chain cannot overlap
  the next block, so it must be paid for by removing one on the chain.
  The propagation bank meets its 13-cycle commit bound exactly. A stage
  added there is paid for by admitting one block fewer into its queue,
  and the propagate figure is then measured again at ``L`` = 250, where
  it must stay at most 2.0 cycles a block. After any such change the
  parameter runs must give 128.00 at N = 15 and 80.00 at N = 24 (``make
  bench-param-all``), the speed grade's workload must give 128.00 at
  ``L`` = 250 (``make PRODUCT=lae1g bench-workload-latencies``), and the
  results on every port must equal the model's at every N.

RTL of the products
  A change of the RTL for the speed grade goes into every product only
  where the base and the derivative stay within 52% plus or minus 0.5
  points at the start on their fixed outlines and both sign off again
  with it. Any other change stands behind the define ``LAE_1GHZ``, which
  ``design_lae1g.json`` sets in the way that ``LAE_ENGINES`` sets the
  engine count. The testbench, the proofs, the gate-enable proof, the
  mutants and coverage then run on both forms of the RTL. Either way the
  base (frozen and ECO) and the derivative keep every goal of their
  releases.

Goals
  ==================================  ==============================================
  Goal                                Speed grade
  ==================================  ==============================================
  Sign-off                            SIGNOFF PASS under its limits: setup at SS in
                                      both modes with ``clk`` at 1.0 ns, hold at SS,
                                      TT and FF in both modes, and every limit of
                                      the base that does not depend on the clock
  ``block_cycles`` x ``engines``      at most 1,920, with ``engines`` exactly 15
  ``propagate_cycles_per_block``      at most 2.0 at ``L`` = 250
  Frame load at 1 GHz                 ``frame_load_pct`` x 0.8, at most 80%
  Banned instances                    zero
  SLVT                                at most 35% of cells
  Hold cells                          at most 2,184
  Standard-cell leakage at TT         at most 150 uW
  Power on the workload at TT         by group and as energy a block, beside the
                                      base's
  ==================================  ==============================================

  At 1 GHz a frame has 16,666,667 cycles. The testbench counts the load
  against 800 MHz, so the load at 1 GHz is its ``frame_load_pct`` times
  0.8. The base's workload at ``L`` = 250 gives 97.94%, which is 78.35% at
  1 GHz. The leakage goal is 2.4 times the base's 62.4 uW (run
  signoff-12), which allows about 13% of the cells on SLVT. Power is also
  given as energy a block, because the speed grade does the same cycles
  in less time.

Clock power recovery (release 1.7)
----------------------------------

The clock tree is the largest share of the block's own power in every
product: on the workload at TT the base spends 5.557 of its 13.756 mW in
the power report's clock groups (register clock pins 3.270 mW, clock
buffers 1.904, clock gates 0.352, memory gates and their pin buffers
0.030), the derivative 6.134 of 16.727 mW and the speed grade 7.251 of
17.042 mW, while the registers' own data power is about 1 mW. Release 1.7
lowers the tree's power in all three products and keeps every goal of
releases 1.2 to 1.6.

Measurement
  Where the power goes is measured on the databases of release 1.6 before
  any change (run clock-1): ``make gate-use`` counts on the workload run of
  the memory-use record, for each register clock gate, its enabled cycles
  against the cycles in which any register behind it takes a new value,
  and for each group of registers behind no gate the cycles in which it
  takes a new value; ``make report-clock-tree`` (and ``eco-``) gives the
  routed tree by level and by side of the gates with the wire and pin
  capacitance, the registers' clock-pin slew and arrival at TT, SS and FF,
  each memory's lead on the register mean, and at TT the tree's power by
  part. In the base a sixth of the register bits (2,344 behind no gate)
  took 68% of the clocked flop-cycles, and the buffers ahead of the gates
  90% of the buffers' power.

Register gates
  A register that holds its value in most cycles and sits behind no gate
  gets one, shared with the registers whose loads coincide. A change pays
  for itself: at TT a flop clocked in every cycle costs about 0.84 fJ a
  cycle in the tree's groups and a gate about 1.3 to 1.8 fJ, so a gate's
  saving is its flops times the share of cycles that it is closed times
  0.84 fJ, less 1.55 fJ (R53). Each enable is the load condition of its
  registers, or covers it, built from registered state without an adder,
  so that the gate's enable setup holds at 1.0 ns. Every register keeps the
  released design's value in every cycle: ``make gate-proof`` proves the
  RTL of release 1.7 (commit a3193c7, where it holds) equal to release
  1.6's at every register and port from any state that the two share,
  each gate read as the enable of its flops, with ``scan_en`` at 0;
  ``make gate-proof-fault`` narrows one gate's enable and
  must fail on that gate's registers alone. A gate whose registers reload
  a value that they already hold (the AXI read slots, 63% efficient) or
  whose enable is wider than its loads by a few cycles (the band slot
  gates) stays as it is, because a narrower enable costs more than its
  wasted flop-cycles save.

Area ledger
  Every change enters the synthesized area of each product before it
  lands, since each product's starting utilization must stay within 52%
  plus or minus 0.5 points on its fixed outline (R52). The windows are
  about 147 um2 up and 166 um2 down for the base, 166 both ways for the
  derivative and 59 up and 257 down for the speed grade. A gate adds an
  ``ICGx1`` (0.26 um2), and a register bit whose hold path the gate
  replaces loses its hold mux (about 0.13 um2). A change that does not fit
  a window stands behind a define that the products which take it set in
  their design files, and the bench, proofs, mutants and coverage run on
  each form.

Tree
  The tree's buffer list, slew target and clustering are set from the
  measurement and the 60 ps limit at TT. The ECO's locked tree reads 1.7 to
  2.4% more clock-pin slew than the frozen one on the updated kit, and the
  ECO cannot resize the tree, so the frozen tree stays at or below 58.5 ps
  at TT in sign-off (R51). A slower edge raises the flops' and gates'
  internal power in the same groups (about 3% on the scan flop's clock pin
  from 40 to 60 ps), which is weighed against the buffers saved.

Memory leads
  The tree stage chooses each memory's clock lead on the register mean at
  FF on the placement estimate (see Memory clock gates). A second choice in the
  global route stage, on the routes, after the setup repair and before the
  hold repair, among the feed of the register leaf nearest the memory and
  up to three nets above it, is in the flow behind ``macro_route_leads``
  and kept off: a gate hung on an upper net after the tree is built loads
  the registers below that net, and in run gate-1 it took the derivative's
  register spread at FF from 34.8 to 50.5 ps and its hold cells over their
  goal, while the base's memory-input hold cells fell from 150 to 97. The
  memory-input hold cells are counted by memory in the hold report.

Goals
  ==================================  ==============================================
  Item                                Goal
  ==================================  ==============================================
  Clock groups at TT on the workload  at least 15% under release 1.6: frozen base
                                      at most 4.72 mW, derivative at most 5.21,
                                      speed grade at most 6.16
  Every goal of releases 1.2 to 1.6   kept, with SIGNOFF PASS for ``lae-frozen``,
                                      ``lae-eco``, ``lae24`` and ``lae1g``
  Clock-pin slew at TT, frozen        at most 58.5 ps in sign-off
  Power by group and energy a block   against release 1.6, in the README
  ==================================  ==============================================

  Each product's netlist is rebuilt and re-closed on its fixed outline; the
  base's frozen database is re-closed and the late kit update applied to it
  again as an ECO, as in release 1.4. Release 1.3's metal variant stays with
  its commit, and the metal flow's failure test keeps passing on the new
  base.
