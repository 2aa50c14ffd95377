Run trace-1: release 1.3's rise of hold cells
=============================================

Release 1.3 ended with 2,155 hold cells (run release-4, commit b5c1511)
against 1,727 in run signoff-10 (commit 4b1bcb3), with the same flow
scripts and hold settings: between the two commits only the dont_touch of
the kept QP nets was added to the layout constraints. Both builds were
read stage by stage (each hold cell counted at the first stage database
that holds it, by the class of its chain in the hold-buffer report), and
the tree stage was replayed on release-4's placement.

By group and stage (tree stage, global route, detailed route, all)::

  group (class)                    signoff-10           release-4
                                   cts  grt  drt  all   cts  grt  drt  all
  m_axi_rdata (input port)           3  162   51  216    68  517    9  594
  desc_data (input port)             0  110    0  110    45   60    1  106
  apb_pwdata (input port)            0    8    2   10     7   10   14   31
  other input ports                  0   11    3   14     1   10    5   16
  u_sad.u_win_mem0 (memory input)    0   40    2   42    22  120    4  146
  u_sad.u_cur_mem (memory input)     0   51    5   56     0   37   16   53
  other memories (memory input)      0    2    8   10     0    0    5    5
  all classes                        6 1282  439 1727   175 1460  520 2155

Causes:

1. Memory inputs (+96, all at ``u_win_mem0``). The tree stage hung each
   memory on the level whose arrival lay nearest 15 ps ahead of the
   register mean at FF. The levels lie about 17 ps apart, and for
   ``u_win_mem0`` the two candidates were almost equally far: level 1
   -6.8 ps, level 2 -23.7 ps; level 1 won. At FF on global-route
   estimates before hold repair the memory came 4.6 ps after the mean
   (11.2 ps before it in signoff-10), its worst input hold was -19.7 ps
   (0.9) and 74 of its 138 inputs were under the 10 ps margin (16).
2. ``m_axi_rdata`` (+378). Before hold repair both builds had the same port
   budgets (worst -20 ps, all 512 ends under the margin). Release-4's tree
   stage began its setup repair with three misses (-40.3 ps at
   ``u_fetch.u_current.pair_addr[39]``), and the full repair resized 7,522
   cells, every ``m_axi_rdata`` port buffer among them (BUFx4 became HB1,
   HB2 or BUFx2), and padded hold on placement estimates (68 cells there).
   Global route then padded each load on its own. In signoff-10 the port
   buffers reached global route unchanged and became HB3 delay cells,
   which delay both loads of a port with no new cell.
3. All clk ports. The constraints were read right after the database, so
   the port budgets' reference register was chosen on a tree without
   wires: in release-4 a register 3.7 ps early at FF (5.7 ps at SS) against
   the one that the wires give, and every clk port paid that in hold
   (0.5 ps in signoff-10).
4. ``apb_pwdata`` (+21). Release-4's ``pclk`` tree came out deeper and
   uneven (skew 14.5 ps against 2.0), so its capture registers sit up to
   7 ps after the mean that the budget counts from. Not changed.

Trials on release-4's placement, to global route only: a lead of 20 ps
took the memory-input cells from 178 to 23; the tree-stage repair limited
to the failing paths with few cells took its hold cells from 175 to 43 and
``m_axi_rdata``'s from 588 to 281.

Fixes taken into release 1.4's tree and routing stages (runs gate-3 and
gate-4): the lowest level that puts a memory at least 15 ps ahead, or the
highest level where none does (cause 1); setup repair of the failing paths
alone at the tree stage (cause 2); the constraints read again once wires
are estimated or extracted (cause 3). Cause 4 stays open. Result in run
gate-4: 1,803 hold cells, 150 on memory inputs and 318 on input ports.
