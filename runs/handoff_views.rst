Hand-off views of run H16
=========================

``make views`` wrote the hand-off views of both levels into ``build/handoff`` from the final layouts of run
H16, on the checkout of b281d1d with the pending list, records and documents of this run not yet committed;
its constraints and flow libraries are those of the build. H16 carries H15's engine unchanged. The
functional drop reports are the sign-off command's ``ir`` check on the same layouts, in the engine's whole
run and the top's whole run on H16, and the shift drop reports come from ``make check_shift_ir``.

Every Liberty view was written in a session of its own with one corner loaded, from the final database with
its extracted SPEF read before the constraints. The constraints were read without a driving cell on the
inputs, and each view's constraints as read are kept beside it and hold no ``set_driving_cell``. The top's
sessions time the engine copies by the engine's view of the same mode and corner. A top session takes about 1.8 GB.

Views
-----

Sizes are in bytes. Each Liberty file's name gives the level, the mode and the corner, such as
``kv_array_shift_ff.lib``.

=====================  ===============================================  ===============================
View                   Files in ``build/handoff``                       Size
=====================  ===============================================  ===============================
GDS                    ``gds/kv_engine.gds``, ``gds/kv_array.gds``      79,170,422 and 398,714,802
LEF abstract           ``lef/kv_engine.lef``, ``lef/kv_array.lef``      312,769 and 521,482
Liberty, engine        ``lib/kv_engine_MODE_CORNER.lib``, six files     2,863,482 to 2,896,867 each
Liberty, top           ``lib/kv_array_MODE_CORNER.lib``, six files      7,426,976 to 8,370,332 each
Constraints of a view  ``lib/LEVEL_MODE_CORNER.sdc``, twelve files      354,885 to 1,197,969 each
Netlist                ``netlist/kv_engine.v``, ``netlist/kv_array.v``  8,512,747 and 17,912,630
SPEF                   ``spef/kv_engine.spef``, ``spef/kv_array.spef``  64,320,771 and 482,729,096
SDC by mode            ``sdc/LEVEL/MODE.sdc``, with the files that      401 to 2,626 each
                       they source
Chain and phase map    ``scan_chains.csv``                              14,735
IR in ``shift``        ``ir/shift/LEVEL/``: voltage maps, sources and   the summaries of
                       summary                                          ``make check_shift_ir``
IR in ``func``         ``ir/func/LEVEL/``: the sign-off command's        30 files in all
                       voltage and current maps
=====================  ===============================================  ===============================

``manifest.tsv`` lists every file with its size and names the views that are missing.

The engine's abstract is the one that the top's flow read. It blocks M6 outside the band from 10 um to
42 um, which is left free for the top's routes. The top's abstract blocks every layer in use over the whole
die. It has 3,174 pins, among them ``VDD`` and ``VSS`` with 154 shapes each on the M9 straps. Its
obstructions reach 0.023 um beyond the outline at the south and north edges.

The engine's ``func`` views are the same as the views that the top's flow read, but for the library's
name. Its ``capture`` views differ from its ``func`` views only in the library's name, since the engine
does not read ``test_mode``, and its ``shift`` views differ from them in 27 lines at SS and 28 at FF. The slow
and fast views differ throughout.

In ``shift`` the timing model leaves out the false path from ``clk`` to ``shift_ph0`` and warns that the
view may be too tight (Tools, section Hand-off views). That path lies between registers inside the top. A
view written from the same constraints without the false path was the same file byte for byte.

The chain and phase map is traced again through the final netlists. It gives 160 chains of 997 to 999
flops and 120 lockup latches, the same as the committed map.

The shift drop, with every scan flop toggling once a shift period at 1.25 times, is worst at 0.21% (VDD)
and 0.26% (VSS) inside an engine and 0.45% and 0.50% over the top. Added up from the bumps through an
engine, it is 0.35% (VDD) at ``u_engine_3`` and 0.40% (VSS) at ``u_engine_0``. The functional drop is
0.45% and 0.67% inside the engine and, at the top, 1.46% (VDD) and 1.52% (VSS) at the engines' supply
nodes (sign-off's figures) and 1.32% and 1.34% at the top's own cells.
