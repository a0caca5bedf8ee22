Top sign-off runs
=================

The top's whole sign-off runs judge the routed top of run H5 (Top routing after the spread placement) and
of run H6, which is H5 with the test-net ECO described below. Both use the engine views and GDS of
63f8372 and the synthesized top of the RTL at b99c001.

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
in the 40 windows that it drew. Their cause has not been found. The SDC audit is given twice the time
(``patience = 6``), which no run has used yet. Both stand in the pending file.
