Unit interfaces
===============

The top level ``lae`` holds the six units, the two reset synchronizers
(``u_rst_sync_core`` in the ``clk`` domain, ``u_rst_sync_apb`` in the
``pclk`` domain) and nothing else. Every unit below runs on ``clk`` except
the APB half of ``lae_seq``. Every handshake is valid/ready: a transfer
happens in a cycle where both are high, and ``valid`` with its data stays
until then. Signals are active high.

Common signals
--------------

==================  ======  =====================================================
Signal              Width   Meaning
==================  ======  =====================================================
``clk``             1       core clock
``rst``             1       core logic reset (third synchronizer stage)
``port_rst``        1       core port reset (second stage), for port registers only
``scan_en``         1       test enable of every clock gate
==================  ======  =====================================================

Pass control
------------

``lae_seq`` starts one pass at a time with a one-cycle ``pass_start`` and
holds these values until it starts the next pass:

=====================  ======  ==============================================
Signal                 Width   Meaning
=====================  ======  ==============================================
``pass_start``         1       one-cycle pulse
``pass_kind``          2       1 estimate, 2 propagate, 3 QP
``pass_accumulate``    1       propagate: start from the existing array at C
``pass_bw``            8       width in blocks, 1 to 240
``pass_bh``            8       height in blocks, 1 to 135
``pass_stride``        16      luma row stride in bytes (estimate)
``pass_addr_a``        40      address A of the descriptor, bits 4:0 zero
``pass_addr_b``        40      address B
``pass_addr_c``        40      address C
``cfg_lambda``         8       configuration, stable during a pass
``cfg_strength``       8
``cfg_bits_per_cost``  16
=====================  ======  ==============================================

``lae_fetch`` answers with ``fetch_done``, a one-cycle pulse once every read
of the pass has returned, every write has been answered and every stream it
feeds has been consumed, and ``axi_error``, a one-cycle pulse for each read
or write response that is not OKAY. Read data of an error response is
replaced by zeros.

Estimate pass
-------------

Window, coarse and current memories live in ``lae_sad``, which takes the
fetch unit's writes in cycles where its own schedule does not read that
memory.

==================  ======  ======  ================================================
Signal              Width   From    Meaning
==================  ======  ======  ================================================
``win_wr_valid``    1       fetch   write one window word to each memory of the mask
``win_wr_ready``    1       sad
``win_wr_mask``     2       fetch   bit 0 for memory 0 (even group), bit 1 for memory 1
``win_wr_addr``     8       fetch   word address in both memories (spec, Memories)
``win_wr_data``     256     fetch   bits 127:0 for memory 0, 255:128 for memory 1, leftmost pixel low
``crs_wr_valid``    1       fetch   write one coarse word
``crs_wr_ready``    1       sad
``crs_wr_addr``     8       fetch
``crs_wr_data``     64      fetch   8 coarse pixels
``cur_wr_valid``    1       fetch   write one current-block word
``cur_wr_ready``    1       sad
``cur_wr_addr``     8       fetch
``cur_wr_data``     64      fetch
``fill_blocks``     16      fetch   blocks whose window, coarse and current data are all written
``free_blocks``     16      sad     blocks whose window and coarse reads are all finished
``read_blocks``     16      sad     blocks whose current-memory reads are all finished
``rec_valid``       1       sad     one record, raster order
``rec_ready``       1       fetch
``rec_data``        64      sad     record (spec, Frames and arrays)
==================  ======  ======  ================================================

Blocks are counted in pass order from 0, and the three counts return to 0 at
``pass_start``. A ``pass_start`` that arrives while a pass is still running
abandons it; the sequencer never does this. The SAD array starts its first read for block ``k`` only
when ``fill_blocks > k``. The fetch unit overwrites a window or coarse word only when every
block that can read it is below ``free_blocks``, and a word of a current
slot only when the slot's block is below ``read_blocks``. For block
``(bx, by)`` those are the window rows ``8by - 28`` to ``8by + 35`` and the
groups that the block can reach (spec, Memories, Reference window), the
coarse rows ``4by - 14`` to ``4by + 17`` with the coarse words of those
groups, and its current slot. A block counts in ``read_blocks`` once its
front schedule has made its last current-memory read (front count 50), and
in ``free_blocks`` once its refinement's window reads have ended, so
``free_blocks <= read_blocks``. The refinement takes the current block from
registers, not from the memory. A window word is written to one memory, or to both at the
same address when the fetch unit writes a pair of groups. Blocks 0 and 1
of a row count as filled once window rows 14 to 51 of their groups and the
coarse words of those rows are written, because they read no others.

``lae_intra`` is driven by ``lae_sad``, which gives it the current block and
its top row and left column once a block and takes back the intra cost. The
SAD array puts the record together.

``lae_qp`` watches the record stream (``rec_valid && rec_ready``) for the
estimate pass's sums.

Propagate pass
--------------

==================  ======  ======  ================================================
Signal              Width   From    Meaning
==================  ======  ======  ================================================
``pin_valid``       1       fetch   one source block, raster order
``pin_ready``       1       prop
``pin_record``      64      fetch   the block's record
``pin_q``           16      fetch   its propagate-in value
``drain_valid``     1       prop    one beat of a finished band row
``drain_ready``     1       fetch
``drain_row``       8       prop    block row
``drain_beat``      4       prop    beat, blocks ``16 * beat`` to ``16 * beat + 15``
``drain_data``      256     prop    block ``16 * beat + i`` in bits ``16i + 15 .. 16i``
==================  ======  ======  ================================================

``lae_prop`` counts ``bx`` and ``by`` itself from ``pass_bw``. It drains
every row from 0 to ``bh - 1`` in order, each with beats 0 to
``ceil(bw / 16) - 1``, lanes beyond ``bw`` holding zeros. The fetch unit
writes beat ``b`` of row ``r`` at ``C + r * pitch + 32 b``, with strobes only
on blocks inside the frame, after adding the existing values when
``pass_accumulate`` is set.

QP pass and sums
----------------

==================  ======  ======  ================================================
Signal              Width   From    Meaning
==================  ======  ======  ================================================
``qin_valid``       1       fetch   one block, raster order
``qin_ready``       1       qp
``qin_record``      64      fetch
``qin_q``           16      fetch
``qres_valid``      1       qp      one result word
``qres_ready``      1       seq
``qres_data``       64      qp
``qp_budget``       32      qp      bit budget, valid once the sums word has left
``qp_done``         1       qp      one-cycle pulse after its last word of the pass
==================  ======  ======  ================================================

In the QP pass ``lae_qp`` sends the offset words and then the sums word. In
the estimate pass it sends the sums word once it has seen ``bw * bh``
records. In the propagate pass it sends nothing and raises ``qp_done`` in
the cycle after ``pass_start``. In the other passes ``qp_done`` follows the
cycle in which the sums word is taken. The bit budget takes 17 cycles after
the last offset word, so the sums word waits for it. ``lae_seq`` sends the
status word after ``qp_done`` and ``fetch_done``.
