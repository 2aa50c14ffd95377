Run signoff-1: first full sign-off
==================================

The layout of commit e50db80 was rebuilt to detailed routing, its final
netlist written and the GDS merged in KLayout (the stage that commit
2ddec95 added), and ``signoff run signoff/lae.toml`` ran every check in
both modes at SS, TT and FF. The shift constraints already carried the
first rewrite of the reset bound. 25 checks passed, among them drc, lvs,
crossings, equiv, rtl, gatesim, mutants, coverage and setup and hold in
mode func at every corner. Four failed::

  FAIL  structure    5 of 7 items passed
        fail constant_output: 23 constant outputs not listed ...
        fail unread_input: 41 unread inputs not listed ...
  FAIL  slack        33 of 36 items passed
        fail setup/shift/SS: -3.1673 ns (at least 0), rst_n to
             u_seq.u_apb.u_sync_core_in_reset.stage1$_DFF_P_/D
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 6.6426 % (at most 3), 46.5 mV at u_fetch.u_stage_mem0.u_ram
        fail drop/VSS: 5.6487 % (at most 3), 39.5 mV at u_prop.u_band_mem3.u_ram
  ERROR record       runs/signoff.csv has no row for lae-frozen

Structure
---------

Every flagged port is a reserved field, a fixed AXI ID or length bit, or a
response bit that the specification ignores. They are listed with their
reasons in ``signoff/lae.toml`` (commit 366acd4).

Shift-mode resets
-----------------

The old shift constraint bounded ``rst_n`` and ``presetn`` by a 1.25 ns
``set_max_delay``, which could not hold on their combinational path to the
port outputs through the test bypass once the 40% output budget was taken
off. The rewrite made them tester inputs of their own clock, but the
clock-to-clock bound of 1.25 ns still started at every ``clk`` input, so
``rst_n`` into the APB side's reset synchronizer read -3.17 ns. The crossing
bounds now start at the registers, and the resets keep their own 40%
budget (commit 6662716). ``signoff --only slack`` then passed 36 of 36.

Static drop
-----------

The memories draw 47 of the 58 mW. With the M9 straps fed along their
length, the drop lay in the lower grid: the M7 straps are single tracks
between the reserved ones (12.5 ohm/um), and each carried current over
several microns from an M8 strap to the next M6 strap. The layout tool's
solver, given the sign-off's layer resistances and this run's instance
powers, read 4.47% and 3.75% on the same layout, so the comparisons below
are its figures.

===============================================  ========  ========
Grid                                             VDD       VSS
===============================================  ========  ========
as routed (M8 at 21.6 um, M7 every 168 tracks)   4.47%     3.75%
M6 under M8, M8 at 10.8 um                       2.97%     2.47%
M7 every 42 tracks                               3.02%     2.48%
both                                             2.26%     2.42%
both, with M5 and M6 straps over the memories    1.05%     2.41%
===============================================  ========  ========

The last VSS figure came from the bottom row under the south pins, whose
edge rail had no supply vias because the M5 pins stood where the vias go.
That row now holds decap cells under the pin span. All of these went into
commit 92775b8, and run route-4 read 1.12% and 0.96%.
