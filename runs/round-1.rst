Run round-1: release 1.2's netlist against the rounded QP offset
================================================================

Step 4 of the QP pass now rounds the scaled offset to the nearest step and
limits its magnitude to 63 (specification, QP pass). Release 1.2 truncated
it and limited it to 127, and the RTL still builds that form under the
define ``LAE_QP_TRUNCATE``. The qp case gained 22 passes, one for each
strength that the generator chose from 0 to 255, with 55 blocks whose
``strength * delta / 1024`` lies just below, at and just above half steps
from 0.5 to 63.5, at 63 to 64.5, 100, 127 to 128 and 1,020. Each block is
listed under its descriptor with both offsets, and the generator fails
unless every listed product is reached. ``tests/cases/truncate/`` holds the
same stimuli with release 1.2's offsets.

The final netlist of release 1.2 was simulated at gate level with the
kit's cell models, in the bench's backpressure run, against both forms of
the qp case::

  make bench-netlist NETLIST_BENCH=/var/cache/lae-rel4/flow/final/lae.v
  netlist/backpressure_tests_cases_truncate_qp: pass (1.950 s)
    1 cases, 37 descriptors, 7855 cycles

  make bench-netlist-fault NETLIST_BENCH=/var/cache/lae-rel4/flow/final/lae.v
  ERROR 1824375: tests/cases/qp.case descriptor 0 result word 0: got 81818181dbc10000, expected c1c1c1c1dbc10000
  ERROR 1993125: tests/cases/qp.case descriptor 2 result word 0: got c6e7dfd5e0f0d6cf, expected c5e6dfd4e0f0d5ce
  BENCH FAIL: 20 errors, first: tests/cases/qp.case descriptor 0 result word 0: ...

The bench stops at 20 errors, all in descriptors 0 and 2, before the new
passes. They were therefore run alone from a copy of the case without
descriptors 0 to 14, in which they are numbered 0 to 21::

  python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); \
    first = next(i for i, line in enumerate(lines) if line.startswith("config ")); \
    start = next(i for i, line in enumerate(lines) if line.startswith("# descriptor 15:")) - 1; \
    print("\n".join(lines[:first] + lines[start:]))' tests/cases/qp.case > build/round-1/qp_step.case
  make bench-netlist-fault NETLIST_BENCH=/var/cache/lae-rel4/flow/final/lae.v \
    NETLIST_OTHER_CASES=build/round-1/qp_step.case
  ERROR 2249375: build/round-1/qp_step.case descriptor 2 result word 0: got 00000000f7fbfe00, expected 00000000f6fbfeff
  ERROR 5411875: build/round-1/qp_step.case descriptor 17 result word 2: got 0000008181819cc0, expected 000000c1c1c1c1c1
  BENCH FAIL: 16 errors in 1 cases, first: ...

The 16 words hold 35 differing offsets, counted byte by byte from the
``ERROR`` lines of that log. They are the blocks at and just above every
half step from 0.5 to 62.5 (26 blocks, one step short in the netlist) and
every block at 64 or more (9 blocks, up to 127 in the netlist). The 20
blocks that agree lie just below a half step, on a whole value below 63.5,
at 63.5 and just above it (63 both ways), or at 0. Over the whole case the
two forms differ in 221 offsets of 69 result words, from a byte comparison
of the result lines of ``tests/cases/qp.case`` and
``tests/cases/truncate/qp.case``. The netlist returns every result word of
the second, so it returns those 221 offsets wrong.

=============================================  ====================  ====================================
Design                                         Release 1.2's cases   Rounded cases
=============================================  ====================  ====================================
RTL, ``make bench-truncate`` (define set)      12 runs pass          fails (``bench-truncate-fault``)
RTL, ``make bench``                            not run               12 runs pass
release 1.2 netlist, qp case                   pass                  fails, stopped at 20 words
release 1.2 netlist, offset passes alone       not run               fails, 16 words, 35 offsets
=============================================  ====================  ====================================

The gate-level runs use the cells' functional models with zero delay
(specify blocks off), so they show the function of the netlist and
nothing of its timing. The layout's base netlist of the current RTL,
built with the define, was not simulated here.
