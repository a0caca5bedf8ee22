Top sign-off runs
=================

The top's whole sign-off runs judge the routed top of run H5 (Top routing after the spread placement), of
run H6, which is H5 with the test-net ECO described below, and of run H7, which rebuilds H6 from a
floorplan with a new upper supply grid and bump pattern. All use the engine views and GDS of 63f8372 and
the synthesized top of the RTL at b99c001.

Whole run on H5
---------------

``signoff run signoff/kv_array.toml -j 3 --record`` on a checkout of 224ded6 ran from 03:50 to 07:00 and
was then stopped. By then the DRC had checked 111 of its 515 windows at about 40 an hour, so it would
have needed some ten hours more; mutants and levels had not ended either. Every other check ended:

==========  ===========  ================================================================================
Check       Result       Figures
==========  ===========  ================================================================================
lock        PASS 2/2
size        PASS 2/2     cells inside the engines not counted
design      PASS 14/14
structure   PASS 7/7     120 listed lockup latches, 4 listed unread address bits
equiv       PASS 6/6     compared with ``scan_en`` and every scan flop's ``SE`` at 0
grid        PASS 7/7
rtl         PASS 6/6
coverage    PASS 3/3     2 points in constant code not counted
bench       PASS 15/15
placement   PASS 4/4
crossings   PASS 9/9
power       PASS 3/3     full-rate window of ``+test=workload``, 1,933.6 to 3,413.6 ns
macros      PASS 7/7
parasitics  PASS 3/3
electrical  FAIL 10/19   slew over 0.32 ns at 206 pins (SS), worst ``u_engine_0/test_mode`` 3.252 ns
corners     PASS 14/14
slack       FAIL 52/54   setup -62.8 ps in ``func`` and ``capture`` at SS, ``axi1_arready`` to
                         ``u_read_arb_1.araddr[40]``, 268 of 77,360 endpoints (7.02 ns in all)
lvs         PASS 7/7     metal and vias traced to the cells' pins, no device extracted
ir          FAIL 0/2     VDD 3.98% (27.9 mV) at (821.8, 132.6) um, VSS 2.66% (18.7 mV) at (6.0, 125.3) um
gatesim     FAIL 23/24   ``final/test=scan`` from every start: a write response with none outstanding
routing     PASS 6/6
drc         not ended    111 of 515 windows
mutants     not ended
levels      not ended
==========  ===========  ================================================================================

Causes and fixes
----------------

**Slew.** The functional SDC holds the clock unit's registered test mode and scan enable
(``u_clock_unit.test_mode_sync`` and ``scan_enable``) by case analysis, and repair leaves every net behind
a constant pin as it was placed. So the test-mode net to the eight engines and the whole scan-enable tree
to the ``SE`` and clock-gate test pins crossed the spine unbuffered. The layout's own limit report had
shown the same 171 pins. The new ECO stage on the routed top (``flow/kv_array/eco_test.tcl``) releases
those pins, opens only the nets that break a limit to repair, with every other net and cell held, and
routes the touched nets again. A first try that let repair work on the whole design inserted 19,906
buffers, took setup from -58.2 to -212.3 ps and left 38 new slew misses, so it was not kept.

**Scan test at gate level.** Two faults showed up. The testbench judged the AXI4-Lite responses while
``test_mode`` was high, when the slave's registers carry shift data; it now judges them only in
functional mode (3a9c088). The netlist also drove ``scan_out`` for 8 to 11 cycles after each fall of
``scan_en``, because the stitching had gated each ``scan_out`` with the clock unit's internal scan
enable, which ends the current shift frame first. The interface requires ``scan_out`` low while
``scan_en`` is low, so the same ECO stage moves the 160 gates onto the buffered ``scan_en`` pin.

**Setup.** The misses are the read ports' address registers behind ``axi*_arready``, about 350 um from
their pins, as in the flow's reports. They are listed in the pending file. The review's register slice
at each port (A1 in the review table) is the fix, and has not been built.

**IR drop.** Both worst points lie at the ends of the spine. The bump grid starts 25 um from the west
edge, so its last column stands at 775 um and leaves 47 um of the 822 um die without a bump, where the
east pins' registers and hold buffers draw most. The VSS point sits at the west end among the pins'
registers and a clock-tree leaf. The drop is listed in the pending file. A grid centred on the die and
denser straps at both ends of the spine need a new floorplan, which has not been run.

Run H6
------

The test-net ECO on H5's routed database, then the final stage and the GDS merge:

==========================================  ==============  ==============
Figure                                      H5              H6
==========================================  ==============  ==============
Setup WNS, slow corner                      -58.2 ps        -58.3 ps
Setup TNS                                   -6.2 ns         -6.2 ns
Hold WNS, fast corner                       +8.1 ps         +8.1 ps
Slew, load and fanout pins over, flow       171             0
Router markers                              0               0
Cells (without fillers and taps), SLVT      181,073, 9.9%   181,243, 10.0%
==========================================  ==============  ==============

The ECO opened 202 nets, inserted 167 buffers and resized 53 cells, and a second round after extraction
mended 2 nets that the new route had lengthened (3 buffers).

Whole run on H6
---------------

``signoff run signoff/kv_array.toml -j 6 --record`` on a checkout of 835d4dd, with H6's final database
and GDS, started at 07:00. The engine's third whole run, which passed, was linked in as the report that
``levels`` reads:

===========  ===========  ================================================================================
Check        Result       Figures
===========  ===========  ================================================================================
lock         PASS 2/2
size         PASS 2/2
design       PASS 14/14
structure    PASS 7/7
bench        PASS 15/15
coverage     PASS 3/3     2 points in constant code not counted
crossings    PASS 9/9
equiv        PASS 6/6
placement    PASS 4/4
grid         PASS 7/7
rtl          PASS 6/6
macros       PASS 7/7
gatesim      FAIL 23/24   ``final/test=scan`` from every start: ``scan_out`` not low in the cycle in which
                          ``scan_en`` falls (759.98 and 844.34 ns)
power        PASS 3/3     each engine copy counts with its own run's 56.3 mW
parasitics   PASS 3/3
electrical   PASS 19/19   no slew, load or fanout miss
slack        OPEN 52/54   setup -63.3 ps in ``func`` (178 endpoints, 6.43 ns in all) and ``capture``
                          (173 endpoints, 6.41 ns), ``axi1_arready`` to ``u_read_arb_1.araddr[40]``
corners      PASS 14/14
lvs          PASS 7/7
mutants      PASS 2/2     survivors not tried for equivalence (the proof timed out)
ir           OPEN 0/2     VDD 15.18% (106 mV), VSS 11.22% (78.5 mV), both at ``u_engine_0``
routing      PASS 6/6
drc          FAIL 3/4     rule M4.W.3, 2,677 markers in 515 of 2,573 windows, inside the engine copies
sdc          ERROR        the SDC audit in ``func`` at SS had not ended after 60 minutes, so ``sdc``,
exceptions   ERROR        ``exceptions``, ``clocks`` and ``constrained`` were not judged
clocks       ERROR
constrained  ERROR
levels       PASS 1/1     the engine's report says PASS
goals        PASS 2/2
===========  ===========  ================================================================================

The run ended at 10:23 with ``SIGNOFF FAIL kv_array (not signed off): 21 passed; failed: gatesim, drc,
clocks, sdc, constrained, exceptions; open: ir, slack``. Line coverage was 99.2% (1,621 of 1,634) and
branch coverage 98.6% (573 of 581), and the mutants caught 26 of 30 over all modules and 20 of 20 in the
control logic. Hold was met by +1.6 ps at the fast corner, and the run wrote its 14 figures to
``runs/signoff.csv``.

The electrical misses of H5 are gone. The gate-level scan test no longer fails on the lite port, and its
one remaining failure per fall of ``scan_en`` was a race in the testbench: the checker read the bench's new
``scan_en`` in the same time step in which the bench drove it, before ``scan_out`` had settled through
the gates. The check now judges ``scan_out`` against the ``scan_en`` that the design has held since the
last falling edge (067c5f1). ``signoff run --only gatesim`` on H6 with that testbench passed all 24 items
(09:20 to 09:42); the whole run keeps its failure, since it read the earlier testbench.

With the engine copies drawing their own run's power, the functional drop reads 15.18% on VDD and
11.22% on VSS, both at the centre of ``u_engine_0``, where H5's run, with the engines at their Liberty
power, read 3.98% at the spine's east end. How much of that lies in the top's straps over the engines
and how much in a model that feeds each copy at one point has not been found.

The array-function step of CI (lock, design, bench and mutants) was also run on 067c5f1: the bench
passed 15 of 15 and the mutants caught 26 of 30 over all modules and 20 of 20 in the control logic.

The M4.W.3 markers lie inside the engine copies of the merged GDS, while the engine's own run found none
in the 40 windows that it drew. The SDC audit is given twice the time (``patience = 6``) from 45c915e on.

Causes found after run H6
-------------------------

**DRC inside the engines.** Every one of the 2,677 M4.W.3 markers lies inside one of the SRAMs that the
engine copies hold, on the edge of a 96 nm M4 pad of the engine grid's V4 vias, where those vias land on
the SRAM's 96 nm M4 supply pins. The SRAM has an abstract and no layout, so its cell in the GDS is empty.
In the engine's own run the sign-off command takes the SRAMs as black boxes and draws their pins, so each
pad merges into its pin. At the top it reads the engine's GDS as drawn metal and finds the pads alone; one
engine window of that run (window 33) holds the same pads merged into the SRAM's pins. The row in the
pending file starts with ``tool:``, and ``make check_drc_sram`` stands in: it maps each marker through the
top's and the engine's placements into the SRAM's own frame and requires it to lie on one of the SRAM's
supply pins. On H6's markers it passes, 2,677 of 2,677, and on ``tests/cases/drc_markers_off_sram.txt``,
with one marker in the spine, one in an engine outside its SRAMs and one on an SRAM away from its pins,
it fails on those three.

**Functional drop.** The current file of the run shows where the drop arose. Each bump fed its strap at
one point of 1.6 by 1.6 um, and 26 mA left that point along a single 1.6 um M9 strap. Each engine copy's
56.3 mW entered the top's grid at one node on each of its 22 supply pin straps (11 a net), at the copy's
centre, about 7.3 mA a node, and crossed up to 5 um of the engine's 0.288 um M6 pin to the nearest top
via (3.7 mA over 5 um of that strap). A scratch session of the same drop analysis on H6's database, with
the run's instance powers and this project's feed points, put numbers on both: feeding each bump along
its strap under the 16 um pad took the worst VDD drop from 14.8% to 8.8%, and M8 and M9 straps of 2 um
every 3.125 um (the widest that the M8.W.5 and M9.W.5 rules allow) to 5.5%, with the spine then at about
1.4% and the rest at the engines' feed nodes. The session is not part of the project; run H7 carries the
changes, and its whole run gives the figures.

Run H7
------

The floorplan of 9a6c7d4 changes only the supply grid and the bumps. The M8 and M9 straps are 2 um wide
and alternate VDD and VSS every 3.125 um. The 50 um bump grid is centred on the die, 17 columns by 6
rows (102 bumps), so that no point of the die lies more than 11 um beyond a bump column. Each bump
centre falls between a VDD and a VSS strap, and the bump is a pin on every strap of its net under its
16 um pad, three for each bump. An extra M7 pair runs over the centre of each engine column, 0.5 um on
either side of the point where the drop analysis feeds the engine's pins (for ``u_engine_3`` the
regular VDD strap stands 1.1 um from it, and the extra VDD strap was not drawn). The sign-off
configuration feeds each bump's pins at points one strap width apart, 1,480 points a net, as
``scripts/bump_sources.py`` writes them from the DEF.

The rest of the flow is that of H6 (the test-net ECO included), rebuilt stage by stage from the
floorplan on H6's synthesized netlist, with four threads and six for the router:

==========================================  ==============  ==============
Figure                                      H6              H7
==========================================  ==============  ==============
Setup WNS, slow corner, placed              not kept        -15.5 ps
Setup WNS, slow corner, routed before ECO   not kept        -40.2 ps
Setup WNS, slow corner                      -58.3 ps        -39.0 ps
Setup TNS                                   -6.2 ns         -3.7 ns
Hold WNS, fast corner                       +8.1 ps         +8.9 ps
Slew, load and fanout pins over, flow       0               0
Router markers                              0               0
Cells (without fillers and taps), SLVT      181,243, 10.0%  181,330, 9.4%
==========================================  ==============  ==============

The test command (``make ci``) on a clean clone of f8efb49 passed 11 of 11 in 39 minutes, and built the
same synthesized netlist and floorplan DEF as H7, byte for byte, with the same placed setup slack of
-15.5 ps. The placed top passes ``scripts/check_array_floorplan.tcl`` (54 of 54), and the scan map from H7's
netlists has 160 chains of 970 to 972 flops with 120 lockup latches, as before; the committed map
(``doc/generated/scan_chains.csv``) is now H7's. The same scratch drop session on H7's database read
3.6% on VDD, at ``u_engine_3`` (25 mV), with the other lower engines at 20 mV, the upper ones at 12 to
18 mV and no point of the spine above 7.4 mV.

Whole run on H7
---------------

``signoff run signoff/kv_array.toml -j 7 --record`` on a checkout of 4a351ac, with H7's final database
and GDS and the engine's third whole run linked in for ``levels``, ran from 12:13 to 15:15:

===========  ===========  ================================================================================
Check        Result       Figures
===========  ===========  ================================================================================
lock         PASS 2/2
size         PASS 2/2
design       PASS 14/14
structure    PASS 7/7
bench        PASS 15/15
coverage     PASS 3/3     2 points in constant code not counted
crossings    PASS 9/9
equiv        PASS 6/6
placement    PASS 4/4
rtl          PASS 6/6
gatesim      PASS 24/24   with the testbench of 067c5f1
grid         PASS 7/7     the new M8 and M9 straps and 306 bump pins
macros       PASS 7/7
power        PASS 3/3     each engine copy counts with its own run's 56.32 mW
parasitics   PASS 3/3
electrical   PASS 19/19
corners      PASS 14/14
slack        FAIL 51/54   setup -50.3 ps in ``func`` and ``capture`` (392 endpoints, 5.65 ns in all),
                          ``axi1_arready`` to ``u_read_arb_1.araddr[44]``; hold -5.6 ps in ``shift`` at FF,
                          ``scan_in[80]`` to ``u_engine_4/scan_in[0]``, 4 endpoints
mutants      PASS 2/2
lvs          PASS 7/7     the GDS's metal and vias traced to the cells' pins
ir           OPEN 0/2     VDD 3.58% (25.1 mV) at ``u_engine_3``, VSS 3.00% (21 mV) at ``u_engine_4``
drc          OPEN 3/4     rule M4.W.3 only, 3,067 markers in 515 of 2,573 windows, all on the SRAMs'
                          supply pins inside the engine copies
sdc          FAIL 29/30   every item passes; the run failed the pending row that stood for the time-out
exceptions   FAIL 3/4     as for ``sdc``
clocks       FAIL 21/22   as for ``sdc``
constrained  FAIL 26/27   as for ``sdc``
routing      PASS 6/6     no router marker, no open or short
levels       PASS 1/1     the engine's report says PASS
goals        PASS 2/2
===========  ===========  ================================================================================

The run ended with ``SIGNOFF FAIL kv_array (not signed off): 22 passed; failed: slack, clocks, sdc,
constrained, exceptions; open: ir, drc``. Line coverage was 99.2% and branch coverage 98.6%, the mutants
caught 26 of 30 over all modules and 20 of 20 in the control logic, throughput at 90% hits was 97.16%,
and the array drew 584.6 mW. The run wrote its figures to ``runs/signoff.csv``.

The SDC audits ended within the doubled patience: ``func`` after about 73 minutes, ``capture`` and
``shift`` after about 90. Every item of ``sdc``, ``exceptions``, ``clocks`` and ``constrained`` passes,
and those four checks failed only on the pending rows that had stood for the time-out, which are now
gone. The new grid broke no rule of the deck in the 515 windows drawn, and no LVS trace.

Of the drop, every cell of the spine stays within the top's 1.6%: the worst reads 7.8 mV (1.11%) on VDD
and 10.1 mV (1.44%) on VSS. The eight engine copies' feed nodes read 12.3 to 25.1 mV on VDD and 12.3 to
21.0 mV on VSS, the lower row worse on VDD and the upper, mirrored, row on VSS. ``u_engine_3`` is the
worst on VDD, where the extra VDD strap of its centre pair was not drawn.

The four scan inputs short of hold are new. The functional SDC, which every layout stage times with,
takes ``scan_in`` out of timing, so no stage saw these paths, and on H6 the same paths had passed.

Run H7b
-------

The ECO stage ``flow/kv_array/eco_scan.tcl`` (71e3783) puts one ``HB1xp67`` delay cell in front of each
of the 160 engine scan inputs of H7's routed database, routes the 160 new nets (no router marker), and
feeds the final stage. A session of the layout tool cannot judge these paths: with both corners loaded
its repair saw ``u_engine_4/scan_in[0]`` 389 ps short of hold, and with the fast corner alone 239 ps,
where the sign-off command finds 5.6 ps, so the stage does not select by slack. A first try that let hold
repair work in such a session resized 4,860 cells and inserted 894 buffers, and was not kept. ``signoff
run --only slack,electrical`` on H7b (13:17 to 14:10) gave slack OPEN 52 of 54, the two setup items in
the pending file alone, with hold met by 8.6 ps (``scan_in[80]`` now +11.0 ps, its delay cell 32 ps) and
setup at -49.8 ps (360 endpoints, 5.45 ns), and electrical PASS 19 of 19. The layout flow's own figures
on H7b are setup -39.1 ps and hold +8.9 ps, with 181,490 cells. No other check has run on H7b.


Run on H8
---------

``signoff run signoff/kv_array.toml --only`` with every check but ``mutants`` (which ran on its own, Port
slices and run H8), ``-j 5``, on the checkout of bedecb7 with H8's layout, from 19:31. The checks that had
ended by 22:00:

==========  ===========  ================================================================================
Check       Result       Figures
==========  ===========  ================================================================================
lock        PASS 2/2
size        PASS 2/2     cells inside the engines not counted
design      PASS 14/14
structure   PASS 7/7     120 listed lockup latches, 4 listed unread inputs
coverage    OPEN 1/2     ``test=reset_min,seed=3`` does not pass, so nothing was measured
bench       FAIL 14/16   ``test=reset_min,seed=3`` stops on the packer's page read-ahead assertion at
                         5,937 ns in ``u_engine_1``, and the pending row then named ``test=ranges``
placement   PASS 4/4
equiv       PASS 6/6     compared with ``scan_en`` and every scan flop's ``SE`` at 0
rtl         PASS 6/6
gatesim     FAIL 22/24   ``synth`` and ``final`` of ``test=reset_min,seed=3``, the same assertion from
                         every start, since the engines are simulated as their RTL
grid        PASS 7/7
macros      PASS 7/7
electrical  FAIL 18/19   ``port_buffers``: five AXI4-Lite address inputs meet logic with no buffer
parasitics  PASS 3/3
slack       FAIL 51/54   setup -23.8 ps in ``func`` and ``capture`` at SS (140 and 141 endpoints),
                         -18.1 ps in ``shift`` at SS (one endpoint); hold met, +2.6 ps at worst
corners     PASS 14/14
power       PASS 3/3     each engine counted with the 56.32 mW of its own run
crossings   FAIL 8/9     65 direct clears of port registers by the reset pins, unlisted
drc         ERROR 2/3    stopped after 290 of 515 windows, to free the run's slots
==========  ===========  ================================================================================

``rebuilt``, ``frozen`` and ``antenna`` had nothing to judge. ``ir``, ``routing``, ``lvs``, ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``levels``, ``goals``, ``faults`` and ``record`` had not ended at 22:00, when
the run's drop analysis had still not started, and their results are not recorded here. Since the run,
the pending list names the bench and gate-level items of ``test=reset_min,seed=3`` and the new slack and
electrical items, and ``signoff run --only crossings`` on the same layout, with the new crossing entries,
passed 11 of 11.

Setup at the slow corner misses by 23.8 ps on 140 endpoints in ``func`` (0.56 ns in all), against 50.3 ps
on 392 endpoints on H7: ``axi0_arready`` into the read request slice's output registers beside the pin,
whose input budget leaves about 325 ps for the select of 62 flops, and ``tx_ready`` into the transmit
slice's word. In ``shift`` one endpoint misses by 18.1 ps: the clock unit's ``phase_open[0]`` register
into the phase 0 gate's enable, through the ``test_mode`` pin's new term ahead of the gate, with the
register clocked at the tree's full latency and the gate near its root. Hold is met in every mode and
corner, by 2.6 ps at worst (``func`` and ``capture`` at FF) and by 4.6 ps in ``shift`` at FF, where the
scan ECO stage's 12 delay cells now stand on 12 engine scan inputs.

The layout tool had timed the engines' scan-input hold in ``shift`` 239 ps short where sign-off found
5.6 ps on H7. The port-budget helper of the constraints counts only edge-triggered registers in the
layout tool, and at the top phases 1 to 3 clock only lockup latches, so it returned the bare phase clock
with no reference pin, where sign-off takes a lockup latch as the reference. The scan ECO stage now loads
the fast corner alone with the shift SDC, times each phase that has no edge-triggered register from the
latch that sign-off's rule picks, and inserts a delay cell only where hold is under 10 ps. The engine's
view needed no change: written from the shift SDC, its scan-input hold arcs were the same. The layout
tool gives no clock-reconvergence credit on an input delay with a reference pin, so the stage reads a few
inputs up to 24 ps worse than sign-off and repairs them anyway.

The five AXI4-Lite address inputs that fail ``port_buffers`` drive a repair buffer on the placed top and
their gates directly in the routed netlist, so a later repair took the buffer out. ``crossings`` found the
reset pins' new direct clears of the port handshake registers unlisted. They are now listed as crossings
of scheme ``other`` with review row B6's risk as the reason, and the check has not run again. The packer's
page read-ahead assertion stops ``+test=reset_min`` with seed 3 in the bench, in coverage and in the
gate-level runs, which simulate the engines as their RTL.

Run H9
------

H9 rebuilds the top from synthesis with three changes against H8, on the engine views and GDS of 63f8372:

- The port slices' data select no longer depends on the ready input. The output register loads the skid
  entry when it holds a word and the input word otherwise, and ``axi*_arready`` and ``tx_ready`` reach
  only the load enable (49750b0). At placement the read request slices' paths leave the worst list, and
  ``tx_ready`` into the transmit word reads -9.9 ps against -19.1 ps.
- After the tree, the clock unit's ``phase_open`` registers take their clock from further up their own
  branch, about 120 ps ahead of the other registers (``flow/kv_array/clock_adjust.tcl``). The phase gates
  stand near the root, and these registers drive nothing but the gates' enables (b489fd4).
- Every port buffer is held from placement on, and buffers that placement's repair took out are put back
  first (15 ports on H9). The final stage stops if a port has lost its buffer (496770e).

The flow ran by ``make array_gds`` on the checkout of b489fd4 at four threads, and a clean clone of
be94028 repeated its placement exactly (111,164 cells, -121.1 ps).

=====================================  ====================  ====================
Layout tool figure                     H8                    H9
=====================================  ====================  ====================
synthesized cells                      77,141                78,508
placed setup WNS, slow                 -19.1 ps              -121.1 ps
setup WNS after the clock stage        not kept              -35.4 ps
hold buffers, clock stage              64,607                61,602
hold buffers, global route             46,362                25,351
routed setup WNS, TNS, slow            -25.7 ps, -1.23 ns    +3.1 ps, 0
routed hold WNS, fast                  +4.5 ps               +8.0 ps
routed cells                           247,979               220,193
router markers                         0                     0
=====================================  ====================  ====================

The placed miss of H9 is one return hop (``u_id_router_1.far_hop[352]``), whose inverter placement's
repair left at INVx1 on 23 fF. The clock stage's repair closed it.

Sign-off on H9 ran as ``signoff run --only`` on the checkout of b489fd4 in four parts: the function
checks on the RTL (``lock``, ``design``, ``bench``, ``coverage``, then ``mutants`` alone), the layout and
timing checks with ``-j 7`` from 23:36, ``drc`` alone with ``-j 5`` from 23:36 to 02:05, and ``ir`` and
the remaining layout and timing checks in runs of their own once the first had stalled on its SDC audit.
``routing``, ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and ``goals`` had not ended at 04:05, when
this record was written: the SDC audits in ``func`` and ``shift`` at SS had run 80 minutes in the first
run without ending, and ran again in the last. They are unjudged on H9, and ``rebuilt``, ``frozen``,
``levels``, ``faults`` and ``record`` were not started.

==========  ===========  ================================================================================
Check       Result       Figures
==========  ===========  ================================================================================
design      PASS 14/14
bench       OPEN 14/15   ``test=reset_min,seed=3``, the packer's page read-ahead assertion (listed);
                         throughput 93.82% at a 90% hit rate
coverage    OPEN 1/2     not measured, for the same run
mutants     PASS 2/2     26 of 30 over all modules, 20 of 20 in control logic; the four survivors of H8
size        PASS 2/2     78,508 cells, engines not counted
structure   PASS 7/7     120 listed lockup latches, 4 listed unread inputs
equiv       PASS 6/6
placement   PASS 4/4
grid        PASS 7/7
rtl         PASS 6/6
macros      PASS 7/7
gatesim     OPEN 22/24   ``synth`` and ``final`` of ``test=reset_min,seed=3``, the same assertion
crossings   PASS 11/11
electrical  PASS 19/20   every port has its buffer; the one miss is the pending row for the old
                         port-buffer item, now removed
parasitics  PASS 3/3
power       PASS 3/3
corners     PASS 14/14
slack       FAIL 52/55   setup -9.8 ps in ``func`` and ``capture`` at SS (277 endpoints, 0.76 ns in all);
                         ``shift`` met by 118.0 ps; hold met in every mode by 7.8 ps; the third miss
                         was the pending row for the old ``shift`` item, now removed
ir          FAIL 0/2     VDD 1.78% (12.5 mV) at ``u_engine_3``, VSS 1.88% (13.2 mV) at ``u_engine_4``,
                         both at an engine copy's feed nodes (``--only ir``, 53 minutes with ``-j 3``)
lvs         PASS 7/7     metal and vias of the GDS traced to the cells' pins (the kit has no LVS deck),
                         the engines traced to their pins
drc         OPEN 3/4     rule M4.W.3 alone, 2,818 markers on the SRAMs' supply pins inside the engine
                         copies (the listed ``tool:`` row); 768,249 markers of 14 rules that stock
                         blocks also break are not judged
==========  ===========  ================================================================================

The setup miss has moved from the ready inputs to the AXI4 read data inputs. The return routers' edge
registers stand behind their own gate and, at the fast corner, are clocked about 80 ps after the register
that the inputs' budget counts from, so repair gave these inputs up to nine hold buffers. Those cost
about twice as much at the slow corner, and the layout tool, which reads the same paths at +3.1 ps, does
not see the miss. Repair on the routed top with a 20 ps setup margin (an ECO trial from H9's routed
database) left the tool's own figure at +1.5 ps, and a second trial that took one hold buffer off each of
434 such paths where fast-corner hold could spare it read -11.1 ps after rerouting. Neither was kept. Balancing the gated branch at the fast
corner, or a hold budget on these inputs, is the next step.

The project's own checks on H9 (``make checks`` parts, routed and extracted): flat setup -7.2 ps in
``func`` and ``capture`` on the same inputs, where the reference register among both levels stands 10 ps
later than the top's own; flat hold met in every mode (+9.1 ps at FF); port-register spread 108.1 ps at the
slow corner against 120 (122.7 ps on H8); shift drop 0.58%; SLVT 8.6% of the top's cells; every DRC marker
of rule M4.W.3 on an SRAM supply pin (``make check_drc_sram``). The chain map traced from H9's netlists
(160 chains of 998 to 1,000 flops) replaces H8's, and ``make shift_sim`` and ``make capture_sim`` pass on
the routed netlists of both levels.

Run H10, second supply grid
---------------------------

H10 is H9 with the second grid tried for the functional drop (``ARRAY_GRID = pin_pitch``). The spine's M6
pairs stand halfway between its rows of pairs instead of at its lower edge, the M8 straps (1.7 um every
2.7 um, at the deck's 1.0 um spacing for long wires) follow the pitch of the engines' supply pin pairs,
so that every pin pair meets the same straps, and an M7 pair stands 1.5 um inside each side edge. The
own analysis that chose it reads 1.40% on both rails, against 1.61% and 1.62% for H9's grid, but its
engine feed differs from the sign-off command's. It agrees within 0.08 mV on every standard-cell node of
the engine's own run, and it does not reproduce the SRAMs' nodes.

The layout tool routed H10 with setup +3.8 ps at the slow corner, hold +8.7 ps at the fast one, 204,485
cells and no router marker. ``signoff run --only ir`` on it (65 minutes with ``-j 3``) reads:

==========  ==============================  ==============================
Rail        Worst drop, limit 1.6%          Location
==========  ==============================  ==============================
VDD         1.87% (13.1 mV)                 ``u_engine_3`` (716.9, 61.3 um)
VSS         1.76% (12.3 mV)                 ``u_engine_4`` (105.2, 241.0 um)
==========  ==============================  ==============================

Both lie at the nodes where the analysis feeds an engine copy's current into its M6 pins, as on H7 and
H9. Against H9's grid (1.78% and 1.88% at the same nodes) it moves 0.09% onto VDD and takes 0.12% off
VSS, so the worse rail gains 0.01%, and its own analysis underrates those nodes. The earlier own analysis
of the M7 band, calibrated on H7, had read 1.77% and 1.87% for H9's grid. The engine's own run reads
0.50% (VDD) and 0.62% (VSS), so the two levels' worst drops add to 2.28% and 2.50% on H9 and to 2.37%
and 2.38% on H10, against the plan's 2.4% at the workload's power. M8 and M9 straps are at the rules'
widest and the bumps' pitch is fixed, so the share above the engines' pins has little room left. No other check of
the sign-off command ran on H10, and its DRC in particular was not run, so the grid is not the default.

Run H12
-------

H12 rebuilds both levels from synthesis with three changes against H9:

- The read arbiters no longer hold an engine's page-list reads to one in flight. The interface now lets an
  engine's page-list ID carry up to two single-beat reads a context, returned in order, and every other
  ID keeps one read at a time (review row B11). The packer's page read-ahead assertion no longer fires in
  ``+test=reset_min`` seed 3, and ``+test=workload`` gives 97.47% at a 90% hit rate (93.82% before).
- Each return router's edge register is kept in a box beside its read data pins. Placed freely on H9, it
  spread up to 270 um along the row, 65 um from its pin at the median, and router 0's inputs reached it
  through four repeaters. Its valid flop stays free, since from the box its paths into the slots' gate
  enables missed by 99 ps after the clock stage in a first try.
- The engine's M6 supply pins stand every 2.7 um at 0.416 um, instead of every 5.4 um at 0.288 um. This
  is the third attempt at the top's functional drop, since the analysis feeds each engine copy's current in
  at the middle of every pin.

The flow ran by ``make array_gds`` at four threads on the checkout of the edge-box commit. The layout
tool's figures:

=====================================  ====================  ====================
Layout tool figure                     H9                    H12
=====================================  ====================  ====================
synthesized top cells                  78,508                78,587
placed setup WNS, slow                 -121.1 ps             0.0 ps
setup WNS after the clock stage        -35.4 ps              -1.0 ps
routed setup WNS, TNS, slow            +3.1 ps, 0            +3.9 ps, 0
routed hold WNS, fast                  +8.0 ps               +8.1 ps
routed top cells                       220,193               218,093
hold buffers in the routed top         100,939               100,880
router markers                         0                     0
engine setup, hold after routing       +23.9 ps, +10.0 ps    +41.8 ps, +10.0 ps
routed engine cells                    54,365                53,962
=====================================  ====================  ====================

Sign-off ran as ``signoff run --only`` in groups on the checkout of the plan commit that follows it, with
the engine's whole run beside them. The engine's whole run was stopped by the machine's memory limit after
its ``ir`` check, with every check that had ended passing, and is not complete on H12.

==========  ===========  ================================================================================
Check       Result       Figures
==========  ===========  ================================================================================
design      PASS 14/14
bench       PASS 15/15   throughput 97.47% at a 90% hit rate (``--only`` function checks)
coverage    PASS 3/3
size        PASS 2/2
structure   PASS 7/7
equiv       PASS 6/6
placement   PASS 4/4
grid        PASS 7/7
rtl         PASS 6/6
macros      PASS 7/7
crossings   PASS 11/11
parasitics  PASS 3/3
corners     PASS 14/14
electrical  PASS 19/19
slack       OPEN 52/56   setup met in every mode (+12.1 ps in ``func`` and ``capture`` at SS, ``shift``
                         +112.0 ps); hold -1.0 ps at FF in ``func`` on 12 read data inputs and -0.03 ps
                         on one in ``capture`` (listed); the other two misses were the old setup rows
gatesim     PASS 24/24   synthesized and routed netlists, on the testbench before the backpressure change
lvs         PASS 7/7     metal and vias traced to the cells' pins, the engines to their pins
drc         OPEN 3/4     rule M4.W.3 alone, 3,442 markers, every one on an SRAM supply pin inside the
                         engine copies (``make check_drc_sram``), the listed ``tool:`` row, tried again
                         with sign-off 1.6d; 8,538 s with ``-j 5``
mutants     OPEN 1/2     25 of 30 over all modules (26 needed, listed), control logic passes; the new
                         survivor is mutant 7, the packer's empty flag read from a stored entry
ir          not judged   the top's analysis takes each engine copy's power from the engine's whole run on
                         the same GDS, which the machine's memory stopped; a run that began anyway fed the
                         engines no power and was stopped
==========  ===========  ================================================================================

``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``routing`` and ``power`` were started on H12 but
had not ended when this record was written: the SDC audit of ``func`` at SS had run over 60 minutes, and
the runs were stopped or restarted to free memory. ``rebuilt``, ``frozen``, ``levels``, ``goals``, ``faults`` and ``record`` were not
started.

The third attempt at the drop therefore has no top-level figure yet. The engine's own run on H12 reads
0.43% (VDD) and 0.67% (VSS), against 0.50% and 0.62% with the earlier pins.

Setup is met at sign-off for the first time. The worst setup path is a read data input into its edge
register, now an input buffer and its hold padding, with 12.1 ps to spare. The padding now fits closely:
twelve of these inputs miss hold at the fast corner by up to 1.0 ps, where the layout tool reads them at
+8.1 ps and stopped padding. Their setup has 75 to 94 ps to spare, so one more hold buffer on each in an
ECO on the routed top closes them.

The mutant check catches 25 of 30 mutants over all modules on H12's RTL, where 26 are needed, and passes
on control logic. The new survivor is mutant 7, the packer's empty flag read from a stored queue entry
(``kv_out_packer.sv`` line 136). A run with seed 2 caught it on H9, and with the page-list reads
overlapping no run reaches it. ``+test=backpressure`` now sends 24 more descriptors after its first 40,
every second one empty, so that empty markers queue behind held beats. Under a copy of the packer with
that index's bit 0 held at 0, every seed from 1 to 6 fails in both simulators, but the sign-off command's
mutant of the line still passes every run, so the miss is listed.

The layout tool's extraction takes no cut resistance from the technology, and setting the cuts' resistance
on the database did not change its parasitics (the SPEF stayed byte-identical). On the same routed top the
sign-off extraction reads 8 to 12% more capacitance on a net (``clknet_0_clk`` 19.3 fF against 17.9 fF),
and the top's clock latency about 30 ps longer at the slow corner, so the flow reads port paths a few
picoseconds apart from sign-off in either direction.

Trial H11a, not kept, clocked the edge registers' gates about 45 ps earlier from further up their branch,
on H9's placement. Sign-off read setup -15.8 ps on 806 endpoints: router 0's inputs, which reached
registers far from their pins, lost what the earlier clock took, and the edge registers' clocks stood
within 10 ps of the port registers' mean before it, so the lead bought no hold padding.

The project's own checks on H12: flat setup -22.2 ps in ``func`` and ``capture`` on transmit outputs from
the lane valid flops through the AND that zeroes an idle lane (the top alone reads them met), flat hold
-6.6 ps on ``axi0_arready`` into the read request slice and -2.8 ps on the read data inputs, port-register
spread 94.1 ps at the slow corner (limit 120), SLVT 10.1% of the top's cells and 0.8% of the engine's.
The chain map traced from H12's netlists holds 160 chains of 998 to 1,000 flops, and ``make shift_sim``
and ``make capture_sim`` pass on the routed netlists of both levels.

The engine's whole run on H12's engine ended these checks before it was stopped: lock, design, bench
(15/15), coverage, size, structure, equiv, rtl, placement, grid, macros, routing, crossings, lvs,
parasitics, corners, electrical, power and ir all pass; slack passes with setup +44.7 ps and hold
+9.3 ps; ir reads 0.43% (VDD) and 0.67% (VSS) against the engine's 0.8% (0.50% and 0.62% with the
earlier pins). drc, gatesim, mutants and levels had not ended.

Run H13
-------

H13 is H12 with one more stage on the routed top, ``flow/kv_array/eco_ports.tcl``, after the scan-input
ECO. The earlier stages time with both corners loaded and read the SDC before the parasitics, so the port
budgets count from a register picked on mixed arrivals. They read the read data hold paths about 9 ps
better than sign-off, which times each corner in a session of its own with the extracted wires read
first. The new stage does the same. A session with the slow corner alone writes the setup slack of every
register that an input port reaches, and a session with the fast corner alone puts one delay cell
(``BUFx2``) before each of those registers whose hold slack is under 5 ps and whose setup slack is at
least 35 ps, then routes the touched nets. In these sessions the flow reads the read data paths within
3 ps of sign-off (2.0 ps against -1.0 ps on ``u_id_router_0.edge_beat[510]``) and their setup within
0.5 ps (11.6 ps against 12.1 ps).

=====================================  ====================  ====================
Layout tool figure                     H12                   H13
=====================================  ====================  ====================
delay cells from the port stage        none                  56 (50 edge registers, 6 request slice)
short endpoints left for want of room  none                  2 (request slice, 27 to 28 ps setup)
port hold, fast corner alone           2.0 ps                3.6 ps
routed setup WNS, slow                 +3.9 ps               +3.6 ps
routed hold WNS, fast (both loaded)    +8.1 ps               +8.3 ps
routed top cells                       218,093               218,149
router markers                         0                     0
=====================================  ====================  ====================

Sign-off ran as ``signoff run --only`` groups on the checkout of the ECO commit and of the test change
that follows it. The engine's whole run on H12's engine, which H13 keeps, was run again and was stopped
by the machine's memory after its ``ir`` check a second time and passed whole on its third try.

==========  ===========  ================================================================================
Check       Result       Figures
==========  ===========  ================================================================================
design      PASS 14/14
bench       PASS 15/15   throughput 97.47% at a 90% hit rate, with the test change
coverage    PASS 3/3
mutants     FAIL 2/3     26 of 30 over all modules with the test change (25 before it) and control logic
                         pass; the failed item is the pending row of H12, which listed nothing that
                         fails and has gone
size        PASS 2/2
structure   PASS 7/7
equiv       PASS 6/6
placement   PASS 4/4
grid        PASS 7/7
rtl         PASS 6/6
macros      PASS 7/7
crossings   PASS 11/11
parasitics  PASS 3/3
corners     PASS 14/14
lvs         PASS 7/7     metal and vias traced to the cells' pins, the engines to their pins
gatesim     PASS 24/24   synthesized and routed netlists, with the test change
electrical  PASS 19/19
slack       FAIL 54/56   every timing item passes; the two failed items are the hold rows of H12, which
                         listed nothing that fails and have gone. Setup +12.1 ps in ``func`` and +11.2 ps in
                         ``capture`` at SS, +112.0 ps in ``shift``; hold +2.6 ps in ``func`` and
                         ``capture`` at FF, +5.9 ps in ``shift``
drc         OPEN 3/4     rule M4.W.3 alone, 3,442 markers as on H12, all on SRAM supply pins inside the
                         engine copies (``make check_drc_sram`` passes), the listed ``tool:`` row;
                         9,764 s with ``-j 4``
ir          OPEN 0/2     VDD 1.82%, VSS 1.91% at the die's west edge (below); the engine copies' feed
                         nodes read 1.47% and 1.53%
levels      PASS 1/1     reads the engine's whole run below, which passes on the same GDS and RTL
power       PASS 3/3     594.7 mW in the workload's full-rate window, each engine copy at 56.1 mW
==========  ===========  ================================================================================

The ``clocks`` check's SDC audit of ``func`` at SS ran for 2 h 15 min and was stopped to free memory for
the drop analysis, and a second start of ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` had not
ended when this record was written, so those four are not judged on the routed top. ``routing``, which
checks the routed layout tile by tile, had not ended either. The CI's early runs pass ``sdc``, ``constrained`` and ``exceptions`` on the placed top. ``goals`` and
``record`` need the figures of a whole run and were not judged, and ``frozen``, ``rebuilt`` and ``faults``
have nothing listed.

**Drop.** The top's analysis fed the engine copies the engine's power from its own run on the same GDS
(56.1 mW a copy), so this is the first top-level figure for the third attempt. At the engine copies'
feed nodes, where H7 and H9 missed, the drop is now 1.47% (VDD, ``u_engine_3``) and 1.53% (VSS,
``u_engine_4``), against 1.78% and 1.88% on H9. The misses have moved to the die's west edge. The 60 VDD
and 33 VSS nodes over 1.6% all lie within 2.4 um of that edge on the spine rows at y = 112 to 113 um,
west of the first M5 strap pair at x = 2.7 um. There the return routers' edge registers have stood in a
box beside their pins since H12, and the clock leaf buffer of router 0's edge gate
(``clkbuf_leaf_5__042936_``) and the input buffers draw through the M1 and M2 rails alone. A placement
blockage over that strip, or an M5 strap pair inside it, needs a new placement and was not run.

========  ==============================  ==============================  ==============================
Rail      Worst on H13                    Engine feed nodes, H13          Engine feed nodes, H9
========  ==============================  ==============================  ==============================
VDD       1.82% at (0.5, 113.1 um)        1.47% at ``u_engine_3``         1.78% at ``u_engine_3``
VSS       1.91% at (0.5, 112.9 um)        1.53% at ``u_engine_4``         1.88% at ``u_engine_4``
========  ==============================  ==============================  ==============================

The drop maps are ``runs/top_drop_VDD_H13.png`` and ``runs/top_drop_VSS_H13.png``, drawn by
``scripts/drop_map.py`` from the analysis' node voltages. The shift drop, the project's own check, reads
0.58% (VDD) and 0.55% (VSS) over the top and 0.37% and 0.41% in all, against 3.0%.

The project's own checks on H13: flat hold at the fast corner is -1.2 ps on one request slice register
(``axi0_arready`` into ``out_data[23]``, which the port stage left alone for want of setup room), and at
the slow corner -6.8 ps on the same slice, which the top alone reads met at both corners. Flat shift hold
at the fast corner is now met (+0.2 ps), so its row has gone, and flat setup stays -22.7 ps on the
transmit outputs. Port-register spread is 94.1 ps, and SLVT is 10.1% of the top's cells. The chain map
traced from H13's netlists equals H12's, and ``make shift_sim`` and ``make capture_sim`` pass on the
routed netlists. A clean clone of the ECO and test commits passed the test command 16 of 16 in 72 minutes
and rebuilt H13's final DEF byte for byte.

The engine's whole run, ``signoff run signoff/kv_engine.toml -j 4 --record`` on the checkout of the test
change and on H12's engine, which H13 keeps with the same GDS, ended **SIGNOFF PASS** after 86 minutes,
with 28 checks passing in all three modes and none listed: slack +44.7 ps setup and +9.3 ps hold, drop
0.43% (VDD) and 0.67% (VSS) against 0.8%, power 56.1 mW, mutants 26 of 30 and 18 of 20 in control logic,
gatesim 24 of 24, DRC on 40 of 200 windows, and the SDC audits. The run wrote the engine's figures to
``runs/signoff.csv``. Two earlier tries of the same run were stopped by the machine's memory after their
``ir`` check. With that run in place, the top's ``levels`` check passes on H13.

Lines from the sign-off logs of H13::

    PASS  slack        54 of 54 items passed, 2132 s                     (engine)
    SIGNOFF PASS kv_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  slack        54 of 56 items passed, 4199 s                     (top, before the rows went)
            fail pending/hold/func/FF: nothing fails under the pending row kv_array:slack:hold/func/FF: remove the row
    OPEN  ir           0 of 2 items passed, 3539 s
            fail drop/VDD: 1.8189 % (at most 1.6), 12.7 mV at clkbuf_leaf_5__042936_ (0.54, 113.13)
            fail drop/VSS: 1.911 % (at most 1.6), 13.4 mV at clkbuf_leaf_5__042936_ (0.54, 112.86)
    OPEN  drc          3 of 4 items passed, 9764 s
    PASS  lvs          7 of 7 items passed, 5463 s
    PASS  gatesim      24 of 24 items passed, 1912 s
    PASS  levels       1 of 1 items passed, 45 s
