Hand-off views of run H15
=========================

``make views`` wrote the hand-off views of both levels into ``build/handoff`` from the final layouts of run
H15. Both levels of that run were built from commit b63870c, whose constraints and flow libraries are those
of the commit that added the hand-off scripts. The layouts were read in place, with ``HANDOFF_ENGINE_DIR``
and ``HANDOFF_ARRAY_DIR`` set to the run's folders. The first attempt of H15 stopped at the top's routed
ECO, whose extraction refused 93 shorts on M4 at the east edge, so the top had no final database. The views
below come from the second attempt, which routed without shorts.

Every Liberty view was written in a session of its own with one corner loaded, from the final database with
its extracted SPEF read before the constraints. The constraints were read without a driving cell on the
inputs, and each view's constraints as read are kept beside it and hold no ``set_driving_cell``. The top's
sessions time the engine copies by the engine's view of the same mode and corner. ``make views`` took
1 min 44 s with ``-j 2``, about 4 s for each engine session and 23 s and 1.8 GB for each top session. The
shift drop reports come from ``make check_shift_ir`` on the same layouts, which took 32 s.

Views
-----

Sizes are in bytes. Each Liberty file's name gives the level, the mode and the corner, such as
``kv_array_shift_ff.lib``.

=====================  ===============================================  ===============================
View                   Files in ``build/handoff``                       Size
=====================  ===============================================  ===============================
GDS                    ``gds/kv_engine.gds``, ``gds/kv_array.gds``      78,301,196 and 464,149,594
LEF abstract           ``lef/kv_engine.lef``, ``lef/kv_array.lef``      311,386 and 521,482
Liberty, engine        ``lib/kv_engine_MODE_CORNER.lib``, six files     2,840,429 to 2,928,593 each
Liberty, top           ``lib/kv_array_MODE_CORNER.lib``, six files      7,440,587 to 8,358,342 each
Constraints of a view  ``lib/LEVEL_MODE_CORNER.sdc``, twelve files      385,685 to 1,221,425 each
Netlist                ``netlist/kv_engine.v``, ``netlist/kv_array.v``  8,551,131 and 26,768,343
SPEF                   ``spef/kv_engine.spef``, ``spef/kv_array.spef``  63,162,098 and 534,263,894
SDC by mode            ``sdc/LEVEL/MODE.sdc``, with the files that      401 to 2,626 each
                       they source
Chain and phase map    ``scan_chains.csv``                              14,939
IR in ``shift``        ``ir/shift/LEVEL/``: voltage maps, sources and   9,140,551 and 33,250,521 for
                       summary                                          the largest map of each level
IR in ``func``         not built                                        none
=====================  ===============================================  ===============================

``manifest.tsv`` lists every file with its size and names the views that are missing.

The engine's abstract is the one that the top's flow read. It blocks M6 outside the band from 10 um to
42 um, which is left free for the top's routes. The top's abstract blocks every layer in use over the whole
die. It has 3,174 pins, among them ``VDD`` and ``VSS`` with 154 shapes each on the M9 straps. Its
obstructions reach 0.023 um beyond the outline at the south and north edges.

The engine's ``func`` views are the same as the views that the top's flow read, but for the library's
name. Its ``capture`` views are the same as its ``func`` views, since the engine does not read
``test_mode``, and its ``shift`` views differ from them in 36 lines at each corner. The slow and fast views
differ throughout. The clock-to-output delay of ``tx_valid``, with a sharp clock edge and the least load of
its table, is 332.9 ps at SS and 191.0 ps at FF for the engine, and 974.8 ps at SS and 569.5 ps at FF for
the top, its clock tree included.

In ``shift`` the timing model leaves out the false path from ``clk`` to ``shift_ph0`` and warns that the
view may be too tight (Tools, section Hand-off views). That path lies between registers inside the top. A
view written from the same constraints without the false path was the same file byte for byte.

The chain and phase map is traced again through the final netlists. It gives 160 chains of 999 to 1,001
flops and 120 lockup latches. The committed map was traced from earlier netlists, with 998 flops a chain,
and differs from this one in every row.

The shift drop, with every scan flop toggling once a shift period at 1.25 times, is worst at 0.22% (VDD)
and 0.28% (VSS) inside an engine and 0.48% and 0.50% over the top. Added up from the bumps through an
engine, it is 0.37% (VDD) at ``u_engine_3`` and 0.42% (VSS) at ``u_engine_4``.

Not built
---------

The functional drop reports of both levels come from the ``ir`` check of the sign-off command, which was not
run on these layouts. The engine's sign-off run in the H15 folder started on the first attempt's engine and
was left when the engine was rebuilt, so its reports do not belong to these views. ``make views`` lists both
as missing in the manifest.
