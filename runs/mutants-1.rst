Run mutants-1: surviving mutants
================================

``signoff run signoff/lae.toml --only bench,mutants`` drew 30 mutants over
all modules and 20 in control logic. The first run left five survivors.
Two were killed by better tests: held window reads with a new ``window``
case, and slow existing-array reads in the chain run. The last run caught
29 of 30 (one more was proved equivalent) and 18 of 20, against bars of 26
and 14. Three survivors remain. By the reasoning below, none of them
changes an output:

``lae_fetch_current``, ``!pair_part`` in ``split``
  ``pair_part`` is set only by a split grant, which also moves the address
  from page offset 0x7f to 0x00. While it is 1 the address changes only on
  a grant that clears it, so the 0x7f test already fails and the term is
  redundant.

``lae_sad_rate``, ``select_valid`` stuck at 1
  Between rate sequences the last column written is written again with the
  same value. A changed offset or lambda takes at least three cycles to
  reach the engine, and every engine has read its rate by then.

``lae_intra``, reset inverted in the enable of ``u_cost_gate``
  Only the cycles in which the cost register loads change, not the value
  that is read. ``intra_hold`` loads at ``done`` from the same inputs either
  way, and values from reset are overwritten before a record uses them.

The mutant numbers and places change with the RTL. The CI run prints the
current list.
