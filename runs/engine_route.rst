Engine routing and first sign-off
=================================

The engine was taken from its clock tree to a routed database, GDS, hand-off views and a whole sign-off
run in ``func``, ``shift`` and ``capture`` (``make engine_final engine_gds engine_views``, then
``signoff run signoff/kv_engine.toml``). Global routing stops the stage on any overflow. Repair on the
global routes works at the slow and fast corners with 10 ps of hold margin, and detailed routing starts
only from a layout within 15 ps of setup that meets hold. An ECO on the routed database extracts the
wires, pads hold back to 10 ps where routing took it lower, and routes the changed nets again. The GDS is
the routed DEF merged with the kit's cell layouts in KLayout, and the views are written from the
extracted final database, one corner a session, without a driving cell on the ports.

.. image:: engine_route.png
   :width: 900

Runs
----

The first route kept the floorplan of the placement record. Its sign-off run failed the engine's share
of static drop, so the supply grid was changed and the engine was rebuilt from its floorplan. Slack is
from the flow on the layout SDC (functional and scan paths together) unless the row says sign-off.

=============================================  =========  =========  ========  ==========  =====  ======
Stage                                          Setup WNS  Setup TNS  Hold WNS  Overflow    DRC    Cells
=============================================  =========  =========  ========  ==========  =====  ======
First route, clock tree                        met        0          +5.4 ps   0           n/a    49,434
First route, repaired on global routes         +31.8 ps   0          +10.0 ps  0           n/a    52,360
First route, extracted                         +36.5 ps   0          +5.2 ps   0           0      52,360
First route, sign-off ``func``                 +39.9 ps   0          +4.9 ps   n/a         pass   52,360
Final, clock tree                              met        0          +5.6 ps   0           n/a    49,085
Final, repaired on global routes               +24.4 ps   0          +10.0 ps  0           n/a    52,873
Final, extracted, before the ECO               +23.9 ps   0          +7.2 ps   0           0      52,873
Final, extracted, after the ECO                +23.9 ps   0          +10.0 ps  0           0      54,365
Final, sign-off ``func``                       +35.3 ps   0          +9.4 ps   n/a         pass   54,365
=============================================  =========  =========  ========  ==========  =====  ======

Setup is at the slow corner and hold at the fast one. Cells leave out the six SRAMs, taps and fillers.
The DRC column is the router's count after detailed routing. The final engine has 0.9% SLVT cells and
74% utilization with the SRAMs. Global routing of the final layout uses 18% of M2, 34% of M3, 30% of
M4, 22% of M5 and 27% of M6, and its tightest spot is under the staging SRAMs at the south edge::

    [INFO GRT-9011] Tightest area (155.0, 0.0) (157.3, 2.3) um: 118% of what detailed routing can fill; 1.2% of the die is above 100%.

The worst setup path of the final layout runs from a context's state into the walk scheduler's free
staging halves, and the worst hold paths are scan links between neighbouring flops on different branches
of the gated tree::

    +23.9  u_contexts/g_context[0].state[2]  -> u_sched/halves_free[1]
    +35.9  edge_reg_addr[4]                  -> u_regs/count_high[95]
    +10.0  u_page_list/...entry[3][17]       -> u_page_list/...entry[1][17]   (hold, fast)

Sign-off timing, worst slack in each mode and corner:

=========  =================  =================  =================
Mode       SS setup / hold    TT setup / hold    FF setup / hold
=========  =================  =================  =================
func       +35.3 / +22.2 ps   +190.8 / +14.5 ps  +228.8 / +9.4 ps
shift      +4,932 / +22.2 ps  +5,005 / +14.5 ps  +5,043 / +9.4 ps
capture    +35.3 / +22.2 ps   +190.8 / +14.5 ps  +228.8 / +9.4 ps
=========  =================  =================  =================

Hold after routing
------------------

Hold was padded to 10 ps on the global routes, but read 4 to 7 ps once the routed wires were
extracted. The clock nets, routed in detail, spread the branches behind the clock gates by up to 19 ps
more than their global routes had, and the paths that lost the margin are scan links from ``QN`` to
``SI`` between flops of different gated branches. Sign-off confirmed the first route's figure (+4.9 ps
against +5.2 ps in the flow). Because the top's flat timing reads hold inside an engine a few
picoseconds worse than the engine alone, ``eco_route.tcl`` repairs hold to 10 ps on the extracted
wires of the routed database. It added about 1,500 hold buffers, 0.7% of cell area, and routed the
changed nets with no violation.

Static drop
-----------

The first route failed the engine's drop limit of 0.8% at the workload's power::

    fail drop/VDD: 2.6216 % (at most 0.8), 18.4 mV at u_packer/_11331_ (172.692, 19.71)
    fail drop/VSS: 2.7387 % (at most 0.8), 19.2 mV at u_packer/_11331_ (172.692, 19.44)

Above the band the drop was at most 2.3 mV. Every spot over 6 mV lay in the logic channels between
the SRAMs, in and below the band, where no M6 strap may run and the cells are fed by M5 straps alone from the
strap pair at the south edge and the first M6 strap above the band, up to 20 um away. The doubled M5
over the SRAMs fed the SRAMs but not these channels, and the M5 straps over the logic were 0.12 um wide
every 5.4 um. The SRAMs themselves read 6.1 mV.

The core M5 straps are now 0.312 um wide every 2.7 um, and the SRAMs' M5 straps 0.216 um wide every
1.35 um, so the SRAMs keep twice the strap density of the logic. The flow's own analysis, at its
default activity, read the change as follows on the routed database, and the table also gives sign-off's figures.

===============================  ===================  ===================
Figure                           First route          Final
===============================  ===================  ===================
Worst drop, flow's analysis      49.2 mV              9.6 mV
Worst drop at an SRAM, flow      17.2 mV              4.8 mV
Sign-off drop, VDD               2.62% (18.4 mV)      0.50% (3.5 mV)
Sign-off drop, VSS               2.74% (19.2 mV)      0.62% (4.4 mV)
M5 usage on global routes        20%                  22%
===============================  ===================  ===================

Sign-off now places the worst VDD drop in the channel between the page-table SRAMs and the staging
SRAMs, beside the clock root buffer (54.4, 27.3), and the worst VSS drop at ``u_staging/u_sram_0``,
whose power is the configured 2.0 mW estimate. The engine drew 56.3 mW over the workload's full-rate
window.

Other changes
-------------

``test_mode`` is read by nothing inside the engine, and the placement step no longer buffers it. The
sign-off configuration lists the engine's unread inputs: the descriptor's reserved fields, bits 5:0 of
the page list address, ``reg_wdata`` (every engine register is a read-only counter that a write clears)
and ``test_mode``.

The register comparison with the RTL failed on 216 bits of ``u_page_list``'s line addresses::

    fail registers: 216 of 15007 registers' next states differ from the RTL: u_page_list.line_addr[0][10], ...
    note: 30 registers of the final netlist have no partner: u_page_list.line_addr[0][42], ...

The netlist names the bits of ``line_addr`` by their declared range (47:6) and the RTL reading counts
them from 0, so the pairs are six bits apart (36 differing and 6 unpaired bits in each of the five
contexts). The equivalence job (``tools/prove_equal.sh``) proves the final netlist equal to the RTL, and
these registers are listed under ``[[retimed]]``, so their fan-out rests on the random runs.

Open and not run
----------------

The whole sign-off run on the final layout passed 26 checks, among them slack in every mode at every
corner, clocks, electrical, placement, routing, grid, static drop, DRC, LVS, equivalence with the
synthesized netlist and the RTL, crossings and mutants. It failed two::

    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL at 0.740 ns (cycle 1): lane 0 beat ...
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for kv_engine: run once with --record, and commit it
    SIGNOFF FAIL kv_engine (not signed off): 26 passed; failed: gatesim, record

Every gate-level run starts from random or all-ones register values, and every run fails in its first
three cycles, when the transmit lanes and the completion port carry their start values. The
``registers`` runs also read ``BEATS_SENT`` and ``DESC_DONE`` one short, and the ``pages`` runs see a
9-cycle stall at a page start. The RTL bench, run from a random start (``+verilator+rand+reset+2``,
seed 2), fails the same tests in the same cycles, so these failures come from the design's or the
bench's handling of the start state and not from the netlists. Both misses stand in the pending list.
The gate-level check was run again alone with the bench of a later commit and failed in the same cycles
with the same messages.

The first route's sign-off run was stopped once its drop had failed and the layout had been rebuilt,
before its last timing audits ended, so its constraint checks have no result. The run on the final
layout took 83 minutes with ``-j 4`` on a shared machine, and the flow from floorplan to final views
about 3 minutes.

The SRAM has a typical timing view only, so every path through it and the SRAMs' share of power and
drop are estimates. Antenna rules are not judged, because the kit has none. The flat timing of the top
with these views has not been run, and the top has not been rebuilt on them.

Second whole run
----------------

The testbench no longer judges any port before the power-up reset has reached it (c6cc565, 2231736).
Outputs hold their start values until the fifth rising edge of ``clk`` after power-up (the sixth for the
lite ports), because the clock unit's registers have no reset and can keep the phase gates closed for
the first two edges. The bench's own counters had counted those start values as beats and completions,
which gave the one-short ``BEATS_SENT`` and ``DESC_DONE``. No register was found whose start value
outlives the reset.

``signoff run signoff/kv_engine.toml -j 2 --record`` was then run on the same final layout, from the
checkout of 2231736 (the bench's run list was changed to that of 3544f5b while it ran, so its mutants
check may have read either list)::

    PASS  coverage     3 of 3 items passed, 5173 s
    PASS  slack        54 of 54 items passed, 5878 s
    PASS  drc          3 of 3 items passed, 8204 s
    FAIL  gatesim      24 of 25 items passed, 9006 s
            fail pending/*: nothing fails under the pending row kv_engine:gatesim: remove the row
    PASS  mutants      2 of 2 items passed, 10031 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row kv_engine:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kv_engine (not signed off): 26 passed; failed: gatesim, record

Every gate-level run passed from random and all-ones starts, and the run wrote the engine's row of
``runs/signoff.csv``, so both misses of the first run are gone and their pending rows were removed. The
only failures are those two rows themselves. Line coverage was 98.8% and branch coverage 97.9%, and the
mutants caught 86.7% of the whole draw and 90% of the control-logic draw. The run has not been repeated
without the two rows, so the engine has no SIGNOFF PASS on record. It took 167 minutes with ``-j 2`` on a
machine shared with the top's runs.

Third whole run
---------------

The same command was run again on the same final layout, from the checkout of 224ded6, without the two
rows (05:13 to about 08:05, ``-j 2``, beside the top's runs)::

    PASS  drc          3 of 3 items passed, 9547 s
    PASS  gatesim      24 of 24 items passed, 9593 s
    PASS  mutants      2 of 2 items passed, 10266 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS kv_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check passed. Line coverage was 98.8% (1,080 of 1,093) and branch coverage 97.9% (331 of 338),
and the mutants caught 26 of 30 in the whole draw and 18 of 20 in the control-logic draw. The 17 figures
it wrote to ``runs/signoff.csv`` equal those of the second run. This report is the one that the top's
``levels`` check reads for each engine copy.
