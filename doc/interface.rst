Interface
=========

This page specifies what is seen at the ports and registers of ``lae``,
fully enough to verify the block from its ports. The arithmetic behind the
results is in :doc:`spec`.

Ports
-----

===================  =====  ====  ======  =====================================================
Port                 Dir    Bits  Clock   Function
===================  =====  ====  ======  =====================================================
``clk``              in     1             core clock, 800 MHz
``rst_n``            in     1     async   core reset, active low
``pclk``             in     1             APB clock, 100 MHz, asynchronous to ``clk``
``presetn``          in     1     async   APB reset, active low
``m_axi_arid``       out    4     clk     read ID of the requester
``m_axi_araddr``     out    40    clk     read address, a multiple of 32
``m_axi_arlen``      out    8     clk     beats minus one
``m_axi_arsize``     out    3     clk     always 5 (32 bytes)
``m_axi_arburst``    out    2     clk     always 1 (INCR)
``m_axi_arvalid``    out    1     clk
``m_axi_arready``    in     1     clk
``m_axi_rid``        in     4     clk
``m_axi_rdata``      in     256   clk
``m_axi_rresp``      in     2     clk     OKAY, or an error (bit 1 set)
``m_axi_rlast``      in     1     clk
``m_axi_rvalid``     in     1     clk
``m_axi_rready``     out    1     clk
``m_axi_awid``       out    4     clk     write ID of the requester
``m_axi_awaddr``     out    40    clk     a multiple of 32
``m_axi_awlen``      out    8     clk
``m_axi_awsize``     out    3     clk     always 5
``m_axi_awburst``    out    2     clk     always 1
``m_axi_awvalid``    out    1     clk
``m_axi_awready``    in     1     clk
``m_axi_wdata``      out    256   clk
``m_axi_wstrb``      out    32    clk
``m_axi_wlast``      out    1     clk
``m_axi_wvalid``     out    1     clk
``m_axi_wready``     in     1     clk
``m_axi_bid``        in     4     clk
``m_axi_bresp``      in     2     clk
``m_axi_bvalid``     in     1     clk
``m_axi_bready``     out    1     clk
``desc_valid``       in     1     clk     descriptor word valid
``desc_ready``       out    1     clk
``desc_data``        in     64    clk
``res_valid``        out    1     clk     result word valid
``res_ready``        in     1     clk
``res_data``         out    64    clk
``apb_psel``         in     1     pclk
``apb_penable``      in     1     pclk
``apb_pwrite``       in     1     pclk
``apb_paddr``        in     12    pclk    byte address, bits 1:0 ignored
``apb_pwdata``       in     32    pclk
``apb_prdata``       out    32    pclk
``apb_pready``       out    1     pclk
``apb_pslverr``      out    1     pclk
``scan_en``          in     1             scan shift enable, 0 in functional use
``test_mode``        in     1             scan test mode, 0 in functional use
``scan_in``          in     16            scan chain inputs (bit 15 on pclk, the rest on clk)
``scan_out``         out    16            scan chain outputs (all on clk)
===================  =====  ====  ======  =====================================================

Every input and output of the AXI, descriptor and result ports is a register
at the edge of the block. Inputs are sampled on ``clk`` and outputs change
only after a rising edge of ``clk``. The APB outputs are registers on
``pclk``.

Descriptors
-----------

A descriptor is four words, accepted one word per transfer, in order. The
pass starts after word 3.

======  =======  ================================================================
Word    Bits     Field
======  =======  ================================================================
0       3:0      kind: 1 estimate, 2 propagate, 3 QP
0       4        accumulate (propagate): start from the existing array at C
0       7:5      reserved, ignored
0       15:8     tag, returned in the status word
0       23:16    ``bw``, width in blocks
0       31:24    ``bh``, height in blocks
0       47:32    luma row stride in bytes (estimate), a multiple of 32
0       63:48    reserved, ignored
1       39:0     address A: current frame, source records, or records
2       39:0     address B: reference frame, source propagate-in, or propagate-in
3       39:0     address C: record array written, reference propagate-in, or unused
======  =======  ================================================================

Bits 4:0 of every address and of the stride are taken as zero, and bits
63:40 of words 1 to 3 are ignored. The accumulate bit is ignored by the
estimate and QP passes, and bits 63:48 of a record are ignored when a record
is read.

Software must give a stride of at least ``8 bw``, arrays that end below
2^40, and a written array that overlaps none of the arrays that the same
pass reads, the array at C of an accumulating propagate pass aside. The block does not check these rules, and its results are
undefined when they are broken. The block reads a frame of an estimate
pass only inside ``[A, A + 8 bh * stride)`` (and the same from B), its
stride padding included.

========  =========================  ==================================  ================================
Kind      A (read)                   B (read)                            C
========  =========================  ==================================  ================================
Estimate  current frame luma         reference frame luma                record array (written)
Prop.     source record array        source propagate-in array           reference propagate-in (written, and read first with accumulate)
QP        record array               final propagate-in array            not used
========  =========================  ==================================  ================================

A descriptor whose kind is not 1, 2 or 3, or whose ``bw`` or ``bh`` is 0,
or whose ``bw`` is over 240 or ``bh`` over 135, is rejected: no memory is
accessed, and its status word has the rejected bit set and a value of 0.

``desc_ready`` is high only when the core has a valid configuration and no
pass is running or waiting for its results. Passes therefore never overlap.
A pass ends when every write it made has been answered. Its status word is
the last word it returns, and only after it has been accepted on the result
port does ``desc_ready`` rise for the next descriptor. A pass therefore
always reads the writes of the passes before it.

Results
-------

Each pass returns these words, in order, on the result port:

==========  ================================================================
Kind        Words
==========  ================================================================
Estimate    sums word, status word
Propagate   status word
QP          ``ceil(bw * bh / 8)`` offset words, sums word, status word
Rejected    status word
==========  ================================================================

============  =======  ================================================================
Word          Bits     Field
============  =======  ================================================================
Offsets       63:0     eight signed bytes, block ``8w + i`` in byte ``i``
Sums          31:0     sum of ``max(intra, 1)``
Sums          63:32    sum of ``min(inter, max(intra, 1))``
Status        7:0      tag of the descriptor
Status        11:8     kind of the descriptor (word 0, bits 3:0)
Status        12       AXI error: a response of this pass was not OKAY
Status        13       rejected descriptor
Status        31:14    zero
Status        63:32    estimate and propagate: ``bw * bh``; QP: bit budget; rejected: 0
============  =======  ================================================================

The pass stalls while ``res_ready`` is low. ``res_valid`` and ``res_data``
hold until the word is taken.

AXI manager
-----------

Every burst is INCR of 32-byte beats (``arsize`` and ``awsize`` 5). IDs
are fixed by requester, and the interconnect must accept the outstanding
bursts below. They cover a read latency of 200 ``clk`` cycles (250 ns) at
full rate, the latency at which the throughput of the specification holds:

======  ==================  ============================================  ===========================
ID      Channel             Requester                                     Outstanding bursts, at most
======  ==================  ============================================  ===========================
0       read                reference window rows (estimate)              128 for IDs 0 and 1 together
1       read                current block surround rows (estimate)
2       read                records (propagate, QP)                       40
3       read                propagate-in values (propagate, QP)           12
4       read                existing reference propagate-in (accumulate)  12
0       write               records (estimate)                            127 for IDs 0 and 1 together
1       write               propagate-in rows (propagate)
======  ==================  ============================================  ===========================

No more than 128 read bursts are outstanding in total.

Responses of one ID return in order, and responses of different IDs may
interleave in any order. A burst never crosses a 4 KB boundary. Each write
burst's data follows its address in order, and strobes are set only on the
bytes of entries inside the frame. The record array's and the propagate-in
array's unused bytes at the end of a row are never written.

A response that is not OKAY does not stop the pass. Read data of such a
response is replaced by zeros, the pass runs to its end, its status word
has the AXI error bit set, and the sticky error bit of STATUS is set.

The order of reads and writes within a pass is free, except that a pass
never reads what it writes, with one exception: an accumulating propagate
pass reads the array at C and writes it back. Each beat of C is then read,
and its data has arrived, before that beat is written. The same address is
never written twice in one pass.

APB registers
-------------

Every transfer takes exactly one wait state: ``apb_pready`` rises in the
second cycle of the access phase. Unused register bits read 0. A write to a
read-only register, or any access to an address that is not listed, ends
with ``apb_pslverr`` high, has no effect and reads 0.

=======  ================  ======  ==========  =======================================================
Offset   Name              Access  Reset       Fields
=======  ================  ======  ==========  =======================================================
0x000    ID                RO      0x4C414531  constant
0x004    LAMBDA            RW      0x10        7:0 ``lambda``
0x008    STRENGTH          RW      0x20        7:0 ``strength``, Q4
0x00C    BITS_PER_COST     RW      0x100       15:0 ``bits_per_cost``, Q8
0x010    STATUS            RW1C    0x0         0 AXI error (sticky, write 1 to clear); 1 core in reset (RO);
                                               2 configuration applied (RO)
0x014    PASS_COUNT        RO      0x0         15:0 passes completed since the core's reset
0x018    ENGINES           RO      N           4:0 engine count ``N``
=======  ================  ======  ==========  =======================================================

A write to LAMBDA, STRENGTH or BITS_PER_COST takes effect in the register at
once and reaches the core through the configuration handshake. The core
applies it between passes. STATUS bit 2 is 1 when the core holds exactly the
values that the three registers show, and 0 from any write to them, also of
the value already held, or an APB or core reset, until the core has applied
them. While no pass runs and the core is out of reset, it rises within 16
``pclk`` cycles of the last write to LAMBDA, STRENGTH or BITS_PER_COST. A
write that arrives during a handshake is sent in the next one.

STATUS bit 1 follows the ``rst_n`` pin through a two-stage synchronizer on
``pclk``, so a core reset shorter than two ``pclk`` periods may not show. While it is 1,
PASS_COUNT reads 0 and STATUS bit 2 reads 0. PASS_COUNT counts every status
word taken at the result port, rejected descriptors included. It is
updated through the status handshake, so it lags the status word on the
result port by at most 14 ``pclk`` cycles. After an APB reset it reads 0
until the core has sent its count again, which the core does within 15
``pclk`` cycles of ``presetn`` rising, without waiting for a pass. Writes to
STATUS bits 1 and 2 are ignored without an error.

A configuration applied while descriptor words 0 to 2 arrive is the one
used: the configuration in force when the pass starts holds for the whole
pass. A configuration request that is still up when the core leaves reset
is acknowledged but not applied, and a fresh one follows.

An AXI error of a pass sets STATUS bit 0 through the status handshake. The
event is sent as the block takes the response, not at the end of the pass,
so bit 0 can be set while the pass still runs: within 14 ``pclk`` cycles of
a write response, or of a read beat leaving the block's read data slots,
where a beat waits only while its unit is busy. A
write of 1 to bit 0 in the same ``pclk`` cycle as a new error event leaves
the bit set. An error event that is still in the status handshake when a
core reset arrives can be lost. The status word of a rejected descriptor
never has its AXI error bit set.

Reset at the ports
------------------

===================  =================================  ======================================
Port                 Core reset (``rst_n``)             APB reset (``presetn``)
===================  =================================  ======================================
AXI valids, readies  low within 2 ``clk`` cycles        unchanged
``desc_ready``       low within 2 ``clk`` cycles        low within 4 ``clk`` cycles of ``presetn`` falling until the new configuration is applied
``res_valid``        low within 2 ``clk`` cycles        unchanged
``apb_pready``       unchanged                          low within 2 ``pclk`` cycles
===================  =================================  ======================================

A transfer accepted in the two cycles before the port closes is lost with
the pass. The interconnect port is reset with ``rst_n``: it must discard
every response to a transaction that the block issued before ``rst_n``
fell, also when the response would arrive after ``rst_n`` has risen (up to
128 reads and 127 writes may be in flight). The block counts its
outstanding transactions from zero after the reset. Minimum reset lengths are 8 ``clk`` cycles and 2 ``pclk``
periods for ``rst_n``, and 4 ``pclk`` cycles for ``presetn``. After the reset pin rises, the port reopens
after three cycles of its clock, and ``desc_ready`` waits for the
configuration. An APB access begun in the first cycles after ``presetn``
rises waits until the port reopens, so it takes up to three wait states;
every later transfer takes exactly one. On the descriptor port an access
waits for ``desc_ready``.

Scan
----

Scan is inserted after placement. In mode ``shift`` (``scan_en`` and
``test_mode`` at 1) sixteen chains, balanced within 10%, shift from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 run on ``clk``. Chain 15
holds every ``pclk`` flop, then a lockup latch clocked by ``pclk``, then
``clk`` flops. The latch is open while ``pclk`` is low, so it adds no shift
stage as long as the rising edges of the two clocks stay within 4 ns of
each other. The chains, their lengths and their order are listed by the
flow. In ``test_mode`` the reset synchronizers are bypassed.
