Own layout checks
=================

Four checks judge what the sign-off command does not: timing with both levels flat, the spread of clock
arrival at the port registers across the hierarchy, the static drop in ``shift``, and the SLVT share of
each level. A fifth stands in where that command reads the top's GDS wrongly: the DRC markers inside
the SRAMs of the engine copies. Each runs in router sessions from ``mk/checks.mk`` and reads the final databases, netlists
and SPEF of ``build/kv_engine/final`` and ``build/kv_array/final`` by default (make variables
``ENGINE_NETLIST``, ``ENGINE_SPEF``, ``ENGINE_DB``, ``ARRAY_NETLIST``, ``ARRAY_SPEF``, ``ARRAY_DB``).
A session that cannot read an input, stops early or leaves a line that the verdict cannot parse fails
its check. A miss that is not yet mended is listed in ``signoff/pending`` under the check's own key, which
turns it from FAIL into OPEN, and a row under which everything passes fails as stale.

=====================  ===============================================  ==========  ==========================================
Target                 Judged                                           Limit       Key in ``signoff/pending``
=====================  ===============================================  ==========  ==========================================
``check_flat_timing``  setup and hold WNS in ``func``, ``shift`` and    0 ps        ``kv_array_flat:setup:MODE:CORNER``,
                       ``capture`` at the slow and the fast corner                  ``hold:MODE:CORNER``
                       parasitics on every loaded driver                none        ``kv_array_flat:parasitics:MODE:CORNER``
                       scan crossings from phase 1, 2 and 3 into        0 ps        ``kv_array_flat:cross_phase:PHASE:CORNER``
                       phase 0, present and with positive slack
                       scan paths from an earlier phase into a later    none        ``kv_array_flat:phase_order:CORNER``
``check_port_skew``    spread of the late clock arrival at the port     120 ps      ``kv_array_skew:CLOCK:MODE:CORNER``
                       registers, for each clock, mode and corner
``check_shift_ir``     worst drop of each rail at the top, inside an    2.0%, 1.0%  ``kv_array_shift_ir:LEVEL:RAIL``
                       engine, and added up at each engine              3.0%        ``kv_array_shift_ir:total:RAIL``
                       cells with a supply pin on no net                none        ``kv_array_shift_ir:LEVEL:supply_pins``
``check_func_ir``      not judged: the sign-off command's functional
                       drop, with its place and the phase there
``check_slvt``         SLVT cells of each level's final database        28%         ``kv_slvt:LEVEL``
``check_drc_sram``     each top DRC marker of rule M4.W.3 on a supply   none off    ``kv_array_drc_sram:RULE:PLACE``
                       pin of an SRAM inside an engine copy             the pins
=====================  ===============================================  ==========  ==========================================

``make checks`` runs all six, and ``make -j3`` runs three flat sessions at once (about 3 GB and 90 s
each at about 550,000 cells). ``make checks_estimated`` writes netlists and placement-estimated SPEF from
saved stages (``ESTIMATE_ENGINE_DIR``, ``ESTIMATE_ENGINE_STAGE``, ``ESTIMATE_ARRAY_DIR``,
``ESTIMATE_ARRAY_STAGE``, by default the engine's ``4_cts`` and the top's ``3_place``) and runs the same
checks on them under ``build/h_checks/estimated``. A check never rebuilds a level.

Method
------

The flat session links the top's netlist with the engine's as a module, reads the top's SPEF and the
engine's once for each copy under its instance path, reads the top's SDC of the mode with propagated
clocks, and reads the SPEF again after the SDC because its port loads come later. The SRAMs get the 10%
derate there, which the top's SDC cannot give because it never sees them. A scan crossing is a path from
``shift_phK`` into the scan input of a phase 0 flop, behind its lockup latch. The port registers are the
first and last registers on every path through an engine's ports, on both sides, and on every path
from or to a top port. ``clk``, ``scan_en``, ``test_mode`` and ``csr_clk`` are left out because they reach
every flop or none, and the two reset pins because their paths are timed without clock latency.

The shift drop follows the implied activity until the shift simulation writes one: every scan flop
output changes once in each pulse of its phase, times 1.25, and so do the engine inputs that top flops
drive. The timer spreads that activity over the logic, and the SDC of ``shift`` gives the clock network
the core rate up to the phase gates and the phase rate behind them. The SRAMs are idle at 0.1 mW each.
Power is taken at the typical corner (0.70 V), as the sign-off command's power run does, with M8 and M9
at 0.01 ohm. The engine is analysed first, fed at its M6 supply pins every 10.8 um, the pitch of the top's
M7 straps, and each engine copy then draws that power at the top, which is fed at its bumps on M9
(one pin on each strap of its net under a bump, 51 bumps a net from run H7 on, and 48 before). The workload's split of 1.6% for the top and 0.8% inside an engine at 1.0 times the
power gives 2.0% and 1.0% at 1.25 times, and 3.0% in all. The phase reported with the worst point is
that of the engine under it, and phase 0 elsewhere.

Runs on the present data
------------------------

No routed top exists yet, so every run below uses a placed top with parasitics estimated from placement,
and its timing, skew and drop are estimates. Two data sets were run:

* The placed set is the default of ``checks_estimated``. It takes the engine's clock-tree stage and the
  top's placement (``build/kv_array/3_place``), which has no clock tree and no scan chains.
* The routed-engine set takes the engine's routed final database with its extracted SPEF, and a top
  built from the current flow in a scratch folder (``build/h_checks/array_scan``), placed with its
  stitched scan chains and then given a trial clock tree by ``flow/kv_array/clock.tcl``. That tree is not
  the project's, since the flow has not run the top's clock step yet.

=========================================  ======================  ======================
Figure                                     Placed                  Routed engine
=========================================  ======================  ======================
Setup WNS, ``func`` slow                   -16,634 ps              -142.6 ps
Hold WNS, ``func`` fast                    -8,045 ps               -22.5 ps
Setup WNS, ``shift`` slow                  -15,139 ps              -441.8 ps
Hold WNS, ``shift`` fast                   -7,854 ps               -22.5 ps
Scan crossings into phase 0                none                    40 from each phase
Worst crossing hold, fast (phase 1 to 0)   n/a                     +2,549.6 ps
Worst crossing setup, slow (phase 3 to 0)  n/a                     +3,097.3 ps
Port-register spread, ``clk``, slow        16,577 ps               71.2 ps
Shift drop, top, VDD                       3.23%, 22.6 mV          1.56%, 10.9 mV
Shift drop, inside an engine, VDD          0.94% (flops unfed)     1.31%, 9.1 mV
Shift drop added up at the worst engine    2.15%                   2.46% at ``u_engine_7``
Shift power, one engine and the array      10.9 and 188 mW         11.1 and 131 mW
SLVT share, engine and top                 2.6% and 10.8%          1.8% and 10.7%
=========================================  ======================  ======================

Without a tree the top's phase gates drive 34,000 flops each on one net, so the placed set shows the
checks failing on a real fault of their input and says nothing about the design. The second set gives
these lines::

    pass  kv_array_flat:cross_phase:3:slow  phase 3 to 0: 40 scan crossings, hold 6991.6 ps, setup 3097.3 ps
    FAIL  kv_array_flat:setup:func:slow  WNS -142.6 ps, TNS -8867.5 ps
    pass  kv_array_skew:clk:func:slow  16356 registers, spread 71.2 ps, scan_lockup_103 (706.3 ps) to u_tx_merger.g_out[1].data[63]$_DFF_P_ (777.5 ps)
    FAIL  kv_array_shift_ir:kv_engine:VDD  worst drop 9.14 mV (1.31% of 0.70 V, limit 1.0%) at (172.4, 21.9) um u_packer/_11345_, inside every engine copy, on its own phase, of 184719 nodes
    pass  kv_array_shift_ir:total:VDD  2.46% at u_engine_7 (phase 1): 1.16% from the bumps to its pins and 1.31% inside it, limit 3.0%
    FAIL  kv_array_shift_ir:kv_array:supply_pins  280 cells with a supply pin on no net, which draw no current

Routed top
----------

The checks were then run on the routed top of run H2 (Top routing after the spread placement), after
its ECO, with its extracted SPEF, and on the engine's routed final database and SPEF::

    make -k -j3 check_flat_timing check_port_skew check_shift_ir check_slvt CHECKS_DIR=build/checks_h \
      ARRAY_FINAL=<run H2>/kv_array/final ENGINE_FINAL=build/kv_engine/final

=========================================  ========================================================
Figure                                     Routed top (H2)
=========================================  ========================================================
Setup WNS, ``func`` slow                   -62.1 ps, TNS -9.7 ns (read ports' ``arready`` paths)
Setup WNS, ``capture`` slow                -62.1 ps, the same paths
Setup WNS, ``shift`` slow                  -132.8 ps on the reset bypass, +22.1 ps once the reset
                                           pins were taken out of timing in ``shift`` and ``capture``
Hold WNS, every mode, fast and slow        +10.0 ps fast, +22.1 ps slow
Setup WNS, fast, every mode                +98.6 ps (``func``, ``capture``), +190.6 ps (``shift``)
Scan crossings into phase 0                40 from each phase, worst hold +2,544.4 ps, worst setup
                                           +3,027.7 ps
Port-register spread, ``clk``, slow, fast  81.0 ps, 57.2 ps (limit 120 ps)
Shift drop, top, VDD and VSS               0.83% and 0.82% (limit 2.0%)
Shift drop, inside an engine, VDD, VSS     0.24% and 0.29% (limit 1.0%)
Shift drop added up, VDD and VSS           1.03% at ``u_engine_3``, 1.04% at ``u_engine_7`` (limit 3.0%)
Shift power, one engine and the array      11.2 and 139.0 mW
SLVT share, engine and top                 0.9% and 10.8%
=========================================  ========================================================

The shift figures of the first run were -132.8 ps in ``shift`` and ``capture`` on paths from ``rst_n``,
which in test mode bypasses its synchronizer and reaches every register in one period. The tester holds
both reset pins through a pattern, so the shift and capture SDC now take them out of timing (844fdea),
and the sessions of those two modes were run again. ``check_flat_timing`` fails on the ``arready``
paths, which stand in ``signoff/pending``. ``check_func_ir`` reads the sign-off run's power and is run
after it.

Routed top after the test-net ECO
---------------------------------

The same checks ran on run H6 (Top sign-off runs), the routed top of H5 after its test-net ECO, with the
engine's routed database as before::

    make -j1 check_flat_timing check_port_skew check_slvt check_shift_ir CHECKS_DIR=build/checks_h6 \
      ARRAY_FINAL=<run H6>/kv_array/final

=========================================  ========================================================
Figure                                     Routed top (H6)
=========================================  ========================================================
Setup WNS, ``func`` and ``capture`` slow   -58.7 ps, TNS -6.5 ns (read ports' ``arready`` paths)
Setup WNS, ``shift`` slow                  +12.1 ps
Hold WNS, every mode, fast and slow        +4.6 ps fast (``shift``), +22.1 ps slow
Setup WNS, fast, every mode                +93.5 ps (``func``, ``capture``), +205.3 ps (``shift``)
Scan crossings into phase 0                40 from each phase, worst hold +2,547.9 ps, worst setup
                                           +3,058.5 ps
Port-register spread, ``clk``, slow, fast  60.8 ps, 39.6 ps (limit 120 ps)
Shift drop, top, VDD and VSS               0.85% and 0.79% (limit 2.0%)
Shift drop, inside an engine, VDD, VSS     0.24% and 0.29% (limit 1.0%)
Shift drop added up, VDD and VSS           1.03% at ``u_engine_3``, 1.04% at ``u_engine_7`` (limit 3.0%)
SLVT share, engine and top                 0.9% and 10.0%
=========================================  ========================================================

The flush and the load-capture-unload simulations (``make shift_sim capture_sim`` with H6's netlist as
``SCAN_TOP_NETLIST``) pass on the same netlists, with ``scan_out`` now gated by the ``scan_en`` pin.

Routed top of run H7
--------------------

The same checks on run H7 (Top sign-off runs), with the engine's routed database as before::

    make -j1 -k check_flat_timing check_port_skew check_slvt check_shift_ir CHECKS_DIR=build/checks_h7 \
      ARRAY_FINAL=<run H7>/kv_array/final

=========================================  ========================================================
Figure                                     Routed top (H7)
=========================================  ========================================================
Setup WNS, ``func`` and ``capture`` slow   -65.9 ps, TNS -27.2 ns (read ports' ``arready`` paths)
Setup WNS, ``shift`` slow                  -1.2 ps, ``u_clock_unit.lite_open`` into the D pins of
                                           three AXI4-Lite registers
Hold WNS, ``func`` and ``capture`` fast    -3.2 ps, TNS -26.1 ps, on ``tx_data`` outputs
Hold WNS, ``shift`` fast, every mode slow  +5.8 ps, +22.1 ps
Setup WNS, fast, every mode                +94.4 ps (``func``, ``capture``), +186.9 ps (``shift``)
Scan crossings into phase 0                40 from each phase, worst hold +2,544.2 ps, worst setup
                                           +3,071.2 ps
Port-register spread, ``clk``, slow, fast  88.5 ps, 56.5 ps (limit 120 ps)
Shift drop, top, VDD and VSS               0.35% and 0.39% (limit 2.0%)
Shift drop, inside an engine, VDD, VSS     0.24% and 0.29% (limit 1.0%)
Shift drop added up, VDD and VSS           0.39% and 0.49% at ``u_engine_3`` (limit 3.0%)
Shift power, one engine and the array      11.2 and 139.3 mW
SLVT share, engine and top                 0.9% and 9.4%
=========================================  ========================================================

``check_func_ir`` on the whole sign-off run of H7 reads VDD 25.07 mV (3.58%) over ``u_engine_3``
(phase 3) and VSS 21.00 mV (3.00%) over ``u_engine_4`` (phase 2), of 582,262 nodes. The wider M8 and M9
straps and the centred bumps took the top's shift drop from 0.85% to 0.35%. Three
results are new and stand in the pending file. The ``tx_data`` hold miss is a matter of reference: the
flat session takes the port budgets from the register at the mean clock arrival of both levels, an
engine register 70 ps after the transmit lanes' registers, where the top's own run takes it among the
top's registers. The ``shift`` setup miss is on the D pins of scan flops that ``scan_en`` holds on
their scan inputs in that mode; H6 met the same paths by 12.1 ps. The flat TNS of ``func`` grew from
6.5 to 27.2 ns with its worst paths unchanged.

Findings
--------

The flat run sees paths that the top's black-box timing cannot. ``rst_n`` reaches each engine's reset
register through the test-mode bypass in 852 ps against its 740.7 ps bound (-137 ps at ``u_engine_3``),
and the far bus register of each router reaches the far engines' return edge registers 133 ps late. The
rest of the setup miss (``axi0_arready`` and ``tx_ready`` into their clock gates) and the hold misses of
the routers' own scan paths are the top's, and its sign-off run sees them too.

Inside an engine the shift drop is 1.31% (VDD) and 1.35% (VSS), over the engine's 1.0% share, in the channel
between the third and fourth staging SRAMs (``u_staging/u_sram_2`` and ``u_sram_3``) under the reserved
band, where no M6 strap feeds the cells. Added to the top's drop at the
worst engine's pins it stays at 2.46%, within the 3.0% of the requirement. The top's own worst point is
in the east edge strip beyond the last bump column (x 818 um), on phase 0 logic.

Cells with a supply pin on no net draw no current, so the drop reads low. The engine's stages before
routing leave all 14,943 scan flops off VDD and VSS, since the floorplan swaps them in after its global
connect, and the routed final database has them connected. The stitched top leaves its 120 lockup
latches and 160 scan-out gates unconnected, for the same reason, so the top's scan step needs a global
connect after it adds cells.

Failures on bad inputs
----------------------

==========================  ================================================  ===============================================
Check                       Input                                             Result
==========================  ================================================  ===============================================
``check_flat_timing``       no routed top (the defaults)                      every session stops, the top's netlist missing
``check_flat_timing``       placed top without a clock tree                   FAIL on slack in every mode and corner
``check_flat_timing``       placed top without scan chains                    FAIL, no chain crosses into phase 0
``check_flat_timing``       a summary with a line cut                         FAIL, unparsed line
``check_flat_timing``       a pending row under which all passes              FAIL, stale row
``check_port_skew``         placed top without a clock tree                   FAIL, 16,577 ps on ``clk``
``check_shift_ir``          engine stage with its scan flops unfed            FAIL, 14,943 cells with a supply pin on no net
``check_shift_ir``          placed top without a clock tree                   FAIL, 3.23% at the top
``check_func_ir``           no sign-off power run                             FAIL, the drop file missing
``check_func_ir``           a stand-in drop file with a broken line           FAIL, unparsed line
``check_slvt``              engine copy with every LVT cell swapped to SLVT   FAIL, 100.0%
``check_drc_sram``          ``tests/cases/drc_markers_off_sram.txt``          FAIL on its three markers off an SRAM pin
==========================  ================================================  ===============================================

Not checked
-----------

* Nothing here has run on a routed top or on its extracted SPEF. The top's parasitics are placement
  estimates, and its scan-enable tree, its scan-out gates and about 190 other drivers get none (1,426
  in all), so the parasitics item fails on both data sets. Every loaded driver inside the engine copies
  is annotated from the routed SPEF.
* The shift activity is the implied full toggle, not the shift simulation's, which writes no activity
  file yet. A static drop averages each phase's pulse over the 14-cycle period, so the peak of the phase
  0 pulse is not analysed.
* The engine's sources every 10.8 um stand in for the top's M7 straps, and the sum at each engine adds
  the top's drop at the engine's centre to the engine's worst point, wherever that lies.
* ``check_func_ir`` has never read a real sign-off power run. It expects ``ir/VDD.voltage.csv`` and
  ``ir/VSS.voltage.csv`` under ``build/signoff/kv_array`` with the place and voltage in the last three
  columns, as the router writes them, and that format is not confirmed.
* The port-register spread uses the late arrival at each register and no clock reconvergence credit.
* In ``shift`` the functional inputs of the scan flops are timed although the scan enable is high, so
  the flat slack of that mode includes paths that cannot capture.
