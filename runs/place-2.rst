Run place-2: macro rows on the track grid
=========================================

The first detailed routing stopped with no access point for 1,368 memory
pins. The macro rows stood at 59.13 and 101.25 um, which are not multiples
of the 0.048 um M4 pitch, so the memories' M4 pins lay between tracks. The
floorplan now snaps the macro rows to 2.16 um, the least common multiple of
the row height and the M4 pitch (rows at 56.16 and 99.36 um).

Placement on the new floorplan moved two paths to the top of the list
(SS, ideal clocks, no timing repair):

=========================================================  ==========
Path                                                       Slack
=========================================================  ==========
``u_qp.sum_min[1]`` to ``u_qp.budget_product[47]``         -116.9 ps
``u_prop.g_bank[3].u_bank.backlog[0]`` to
``u_fetch.u_drain.drain_word[49]``                         -109.8 ps
=========================================================  ==========

The first is the bit budget's shift-add, a 48-bit addition each cycle. The
second ends in six inverters that fan the drain handshake out to the 64
load selects of the drain word::

  12  10.0  66.4  48.8   759.3 ^ _095687_/Y (AND2x2_ASAP7_75t_L)
  ...
  11   9.4 113.6  81.2  1191.3 v rebuffer1469/Y (INVx1_ASAP7_75t_L)
   1   1.3  29.1  84.5  1275.7 v _097489_/Y (OA332x1_ASAP7_75t_L)

The budget now multiplies low bit first, with a 33-bit adder, and the
drain word sits behind a clock gate whose enable is the handshake. Run
route-1 has the result: placed WNS -9.1 ps.
