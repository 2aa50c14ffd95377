Run loop-1: the band accumulate at 1.0 ns on the base's routed database
=======================================================================

The propagation bank's one-cycle accumulate runs from a band memory's read
data through the forwarding select, the lane select, the 16-bit saturating
add and the lane insert into the same memory's write data. Before any
change for the 1 GHz speed grade it was timed with ``clk`` at 1.0 ns on the
base as released at 1.5 (run release-6, commit cec1b1b): the routed
netlist and SS parasitics of each database's hand-off views, the speed
grade's constraints, one corner::

  THREADS=4 VIEW_DIR=build/views/frozen MODE_SDC=constraints/lae1g/func.sdc \
    openroad -exit -no_init scripts/report_band_loop.tcl
  THREADS=4 VIEW_DIR=build/views/eco LIB_DIR=build/eco/kit/lib MODE_SDC=constraints/lae1g/func.sdc \
    openroad -exit -no_init scripts/report_band_loop.tcl

Every one of the 64 write-data bits of each memory misses:

======  ==============  ===================
Bank    frozen (ps)     ECO, updated kit
======  ==============  ===================
0       -134.5          -137.4
1       -171.4          -164.7
2       -124.6          -137.6
3       -152.4          -149.3
======  ==============  ===================

The worst path (frozen, bank 1, ``rd_out[17]`` to ``wd_in[46]``), part by
part. Launch and capture are the same memory's clock pin, and the
reconvergence credit (30.5 ps) takes back all but 0.2 ps of the 30.7 ps by
which the launch edge's arrival exceeds the capture edge's:

==================================================  =========
Part                                                ps
==================================================  =========
Memory clock to read data (typical view, +10%)      239.8
Forwarding and lane select (AO32, AO32, AO221)      104.2
16-bit add, a ripple of 14 full adders and 2 INV    502.2
Saturation and lane insert (MAJ, INV, NAND2, OA33)  155.2
Hold cell at the write-data pin (HB1xp67)           79.8
Wires, summed over the path                         3.0
Data path                                           1,084.2
Available: 1,000 less setup 50, uncertainty 37      912.8
and 0.2 of clock
Slack                                               -171.4
==================================================  =========

Two causes stand out. The add was built as a ripple of full adders,
because synthesis at 1.25 ns had time for it, and it takes half the
period. The hold cell sits at the write-data pin, on the loop itself. The
shortest path into that pin starts at the write register's read bit
(``current[17]``), which selects the forwarding mux for all 64 bits, and
the forwarding word and lane bits give similar short branches, so hold
repair at the pin delays the read data too. Without the hold cell the
worst bank would still miss by about 91 ps, without the ripple it would
meet.

The speed grade's own synthesis at 1.0 ns (run size1g-1) builds the add
for speed, and the hold is taken ahead of the mux there (run route1g-1).
The base keeps both as released. The loop's timing in the speed grade is
in run route1g-1.
