Run mutants-2: the row walk across high address bits
====================================================

Run signoff-4 left two control mutants alive. One was new with the split
address walk of commit 9042622::

  survivor 90 (control): rtl/lae_fetch_current.sv:188:
    u_fetch.u_current.row_addr_down[27] inverted

The walk rebuilds the row address from itself at every row step, and the
next block row's top address is taken after four or eight steps, so a bit
inverted at every step cancels unless one of the steps carries through it.
No case had a frame row crossing such a boundary, and the AXI memory model
answered a read of an unloaded line with zeros, so nothing noticed a read
outside the frame either.

The memory model now reports every read of a line that no array of the
case covers, and the edges case gains a 6x3 frame pair whose rows cross
2^39 (block row 0) and 2^38 (block row 1), with results from the reference
model (commit 1077a19). Run with the mutant built into a scratch copy of
the RTL, runs ``functional`` and ``backpressure`` fail on the new read
check alone::

  reads line 7ff0000000, outside every array of the case (ID 1)

``signoff run --only design,bench,coverage,mutants`` then caught it:

=====================================  ==========  ==========
Figure                                 signoff-4   mutants-2
=====================================  ==========  ==========
mutants caught over all modules        30 of 30    30 of 30
mutants caught in control logic        18 of 20    19 of 20
bench cycles, all twelve runs          477,122     491,266
=====================================  ==========  ==========

Survivor 105 (``u_sad.u_rate.select_valid`` stuck at 1) remains, argued in
run mutants-1 to change nothing at the ports. Bit 39 of the row address
cannot be caught this way, because no carry leaves bit 39.
