ECO kit update
==============

The late kit update (Brickfielder-LAE requirements, section Late kit update
(ECO)) bans the SLVT flip-flops and the four-input AOI and OAI gates, and
raises the wire capacitance of M2 to M7 by 8%. It is applied by script to
copies of the installed ASAP7 kit at build time. ``make eco-kit`` writes the
copies into ``build/eco/kit/``, where the ECO flow and its sign-off
configuration read them in place of the installed files. The installed kit
is never written, and no kit file is committed.

Outputs
-------

==========================  ===================================================================
File                        Contents
==========================  ===================================================================
``banned.txt``              one line per banned master (``MASTER RULE``) under a comment header
``lib/``                    every Liberty file that the flow loads at SS, TT and FF, under its
                            installed name and compression, with each banned master marked
                            ``dont_use : true;``
``rcx/rcx_patterns.rules``  extraction rules with the capacitance of M2 to M7 scaled
``setRC.tcl``               layer and wire RC with the capacitance of M2 to M7 scaled
==========================  ===================================================================

The kit has one set of extraction rules for every corner, so the ``rcx``
entries of the SS, TT and FF corners all name ``rcx/rcx_patterns.rules``.
The macro views are copied unchanged, so that ``lib/`` can stand in for the
kit's Liberty folder as a whole.

The kit files are taken from ``flow/settings.tcl``: the Liberty files of
each corner as the flow loads them, the technology LEF and the layer RC
script. The extraction rules are the kit's ``rcx_patterns.rules``, which
the router's repair and the sign-off extraction read. Sign-off times the
same Liberty files.

Banned masters
--------------

Masters are found by query in every Liberty file of the list:

=============  ===============  ==================================================================
Rule           Libraries        Master
=============  ===============  ==================================================================
``slvt_flop``  SLVT             a cell with an ``ff`` group (or ``ff_bank``). Latches (``latch``
                                group) and integrated clock gates (``clock_gating_integrated_cell``
                                with a ``statetable``) are not flip-flops.
``aoi_oai_4``  LVT, RVT, SLVT   a cell named ``AOI*`` or ``OAI*`` whose function is and-or-invert
                                or or-and-invert, with exactly four input pins
=============  ===============  ==================================================================

Input pins are the pins with ``direction : input``. Supplies are ``pg_pin``
groups and never count. The output function is read as a truth table. It is
and-or-invert when its complement is an OR of AND terms in which every input
appears once, with two terms or more and at least one term of two inputs.
Or-and-invert is the same with AND and OR exchanged. The three-level gates
``A2O1A1Ixp33`` and ``O2A1O1Ixp33``/``xp5`` have four inputs but are not of
the family, so they stay in use. The update stops on a cell whose name and
function disagree, and on a master that is banned in one library but not in
another that holds it.

=============  =========  ===============================================================
Rule           Masters    Cells (each in L, R and SL where the rule allows)
=============  =========  ===============================================================
``slvt_flop``  17         ``DFFASRHQNx1``, ``DFFHQNx1`` to ``x3``, ``DFFHQx4``,
                          ``DFFLQNx1`` to ``x3``, ``DFFLQx4``, ``SDFHx1`` to ``x4``,
                          ``SDFLx1`` to ``x4``
``aoi_oai_4``  39         ``AOI211x1``, ``AOI211xp5``, ``AOI22x1``, ``AOI22xp33``,
                          ``AOI22xp5``, ``AOI31xp33``, ``AOI31xp67``, ``OAI211xp5``,
                          ``OAI22x1``, ``OAI22xp33``, ``OAI22xp5``, ``OAI31xp33``,
                          ``OAI31xp67``
=============  =========  ===============================================================

Each master is marked in its three corner files, 168 cells in 21 files.

Capacitance
-----------

The capacitance of M2 to M7 is multiplied by 1.08, and every resistance
is kept. The factor and the layers are set once, in ``eco/kit.mk``.

In the extraction rules each table stands under a ``Metal N`` header, where
N is the routing level in the order of the technology LEF (M1 is 1, Pad is
10). Rows of the ``OVER``, ``UNDER``, ``OVERUNDER`` and ``DIAGUNDER`` tables
hold the distance, the coupling and fringe capacitance, and the resistance.
Both capacitance columns are scaled on levels 2 to 7. ``RESOVER`` tables
hold only distances and a resistance, so they are copied unchanged.

In the layer RC script the ``set_layer_rc -capacitance`` of M2 to M7 is
scaled. The ``set_wire_rc`` estimates for signal and clock wires are scaled
too, because the flow routes signals on M2 to M7 and the clock on M4 to M7.
A ``set_wire_rc -layer`` (as in the clock tree step) takes the scaled layer
value by itself.

Check
-----

``make eco-kit-check`` reads the copies back and compares them with the
installed files. It reports each item as PASS or FAIL with its counts, and
ends with ``eco kit check: PASS`` or ``FAIL``.

============  ======================================================================================
Item          Holds when
============  ======================================================================================
``rules``     every capacitance of M2 to M7 is 1.08 times the installed one (within 1e-5), and every
              other figure and line is unchanged
``layer_rc``  the same for the layer and wire RC
``liberty``   each copy is the installed text with ``dont_use`` lines put in right after cell
              headers, exactly on the masters of ``banned.txt``, and each listed rule agrees with a
              plainer reading of the cell (an ``ff`` group in SLVT, or an AOI or OAI name with four
              input pins)
============  ======================================================================================

A figure that is off is named as not scaled, scaled twice, changed on a
kept layer, or a changed resistance. ``make eco-kit-check-test`` runs
``tests/eco_kit/run.sh``, which writes faulty copies into
``build/tests/eco_kit/`` and expects the check to pass the good copy and to
fail each faulty one on its own item:

=======================  ================================================================
Case                     Fault
=======================  ================================================================
``rules_unscaled``       the installed rules
``rules_twice``          M2 to M7 scaled a second time
``rules_m1``             M1 capacitance scaled
``rules_resistance``     M2 to M7 resistance scaled
``layer_rc_*``           the same four faults in the layer RC script
``liberty_missing``      one ``dont_use`` of a banned master removed
``liberty_extra``        ``dont_use`` put on a master that is not banned
=======================  ================================================================

Rebuilds
--------

The list of kit files and their checksums are written into
``build/eco/hash/kit_inputs.md5`` on every call, together with those of the
update's own scripts and ``flow/settings.tcl``. The file is replaced only
when a sum changes, and the update reruns only then.
