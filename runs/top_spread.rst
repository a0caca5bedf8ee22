Top routing after the spread placement
======================================

The detailed route of the earlier top runs (Top clock tree and routing) began with about 465,000 markers
and never converged. Its cause was the placement, not the spine's height. At a global placement density
of 0.6 the router's store, the merger and the edge registers packed to 60-85% of their bins, while the
middle of the spine stood nearly empty, and the return and transmit buses ran across those bins on the
same layers. The global router saw no shortage because it held back no tracks for the detailed router.
The pins in the engines' M6 bands added a second cause: 243 pins a row on the east edge, and as many on
the west, sent their wires through the 8.2 um strip between the outer engines and the die's edge.

The runs below start from the same synthesized netlist as run G (RTL of b99c001) and the routed engine
views of 63f8372. Each changed what the previous run's congestion map or worst paths pointed to. They
were judged at the placement step's global route with a quarter of every layer's tracks held back (the
"held" column), and with none.

Runs
----

======  ==================================================  ========  =========  ===============  ===============
Run     Change                                              Placed    Global     Overflow, none   Overflow, held
======  ==================================================  ========  =========  ===============  ===============
G       density 0.6, pins in the bands                      0.0 ps    -242 ps    1,510            not run
A       density 0.42, one site of padding                   0.0 ps    -228 ps    1,145            16,858
B       density 0.35, two sites of padding                  0.0 ps    -169 ps    106              7,576
C       as B, transmit pins in the spine's stretch          0.0 ps    -197 ps    0                684
D       as C, density 0.30                                  -15.7 ps  -102 ps    0                959
H       as D, every pin in the spine's stretch              -24.1 ps  -185 ps    0                498
H2      as H, M5 pairs off the pin stubs, more hold         -28.3 ps  -203 ps    0                476
        buffers
======  ==================================================  ========  =========  ===============  ===============

In B the held overflow stood at the east edge beside the bands (about 6,000 of 7,576). Moving the
transmit pins into the spine's stretch of the edge (C) removed it. In D what was left sat in the west
strip and at the corners of the middle channel, and H moved the west pins into the spine as well. The
spine's stretch of each edge holds 1,968 slots on every second M4 and M6 track, of which the west edge
uses 1,778 and the east edge 1,394.

Run H went on through the clock tree, global routing and the detailed route. The detailed route began
with 14,675 markers and ended with 725 on M4 at the west edge, where an M5 strap pair at x = 0.3 um
stood over the 0.5 um pin stubs and left their vias no room. The extractor refused that layout. Hold
repair also stopped at its default limit of buffers, with 24,197 hold misses found after the tree (most
on shift paths between store registers whose clocks lie up to 70 ps apart), and left -30.5 ps.

H2 moved the M5 pairs to an offset of 2.7 um, so that they keep 2 um from both edges, and let hold
repair add up to half as many buffers again. It was built with the scripts committed in 5b34ece and
e69f721, with two differences. The placement step's congestion report held back a quarter of the tracks,
where the committed script holds back a sixth, which does not change the database. The detailed route
ran on eight threads, where the committed stage runs six, so a rebuild need not repeat its markers
exactly.

Routed top (run H2)
-------------------

==========================================  ============  ============  ============
Figure                                      Global route  Routed        After ECO
==========================================  ============  ============  ============
Setup WNS, slow corner                      -125.9 ps     -71.5 ps      -51.2 ps
Setup TNS                                   -47.8 ns      -9.6 ns       -6.2 ns
Hold WNS, fast corner                       +8.3 ps       -4.0 ps       +10.0 ps
Hold WNS, slow corner                       not read      +6.7 ps       +28.5 ps
Router markers                              476 tracks    1             1
Cells (without fillers and taps)            not read      165,282       177,262
SLVT share                                  not read      11.7%         10.8%
==========================================  ============  ============  ============

The global route held back a sixth of every layer and overflowed 476 tracks. The detailed route took 4
minutes and ended with one metal spacing marker on M6 at (8.16, 205.56) um, at the
corner of ``u_engine_4``, which the router reports as hemmed in by obstructions. The route stage then
extracted the layout, and the ECO stage (``flow/kv_array/eco_route.tcl``) repaired setup and hold on the
extracted wires and routed the touched nets again::

    before: setup -71.5 ps slow, tns -9563.5 ps, hold -4.0 ps fast
    after: setup -51.2 ps slow, tns -6209.8 ps, hold 10.0 ps fast

The clock tree spans 505 to 788 ps from the clock unit, and the timer puts the top's registers 135 ps
apart. After the ECO, 260 endpoints miss setup at the slow corner:

====================================================  ===========  =========
Endpoints                                             Count        Worst
====================================================  ===========  =========
``u_read_arb_*.araddr``, ``arlen``, ``arid`` (from    124          -51.2 ps
``axi*_arready``)
``axi1_araddr``, ``axi1_arlen`` outputs               56           -42.2 ps
``u_tx_merger.g_out[*].data`` (from ``tx_ready``)     37           about -40 ps
merger and dispatch queue counts and pointers         about 25     about -35 ps
====================================================  ===========  =========

The read ports' address registers stand about 350 um from their pins, so both the path from
``arready`` into them and the path from them to the ``araddr`` pins cross most of that distance within
half a period, and their clocks arrive 84 ps before the mean at the port registers.

Trial of port boxes
-------------------

A run from H2 with the read ports' output stage, the completion side of dispatch and the transmit
lanes' output words in boxes beside their pins missed setup by 141 ps at placement and by 800 ps on the
placement step's global route: the lane pointers in the east box selected from lane queues that stayed
spread along the spine. A second trial kept only the read ports and the completion side in boxes. It
missed setup by 45.4 ps at placement and read -302.6 ps on global routes after repair (H2: -125.9 ps), and was
stopped in its detailed route. Neither trial's floorplan was kept.

Strap halo (run H5)
-------------------

The one marker of H2 was a VSS strap on M6 in the west strip that stopped 48 nm short of
``u_engine_4``, closer than the M6 spacing to the engine's obstruction. Run H5 gives the engines' macro
grid a halo of 0.3 um, so that the spine's strap ends keep that far from every engine (902b866), and
was built with the scripts of that commit from the same netlist. Its detailed route ended with no
marker, and so did the route of its ECO:

==========================================  ============  ============
Figure                                      Routed        After ECO
==========================================  ============  ============
Setup WNS, slow corner                      -60.6 ps      -58.2 ps
Setup TNS                                   -6.3 ns       -6.2 ns
Hold WNS, fast corner                       -4.2 ps       +8.1 ps
Hold WNS, slow corner                       not read      +26.9 ps
Router markers                              0             0
Cells (without fillers and taps), SLVT      not read      181,073, 9.9%
==========================================  ============  ============

Sign-off runs
-------------

A whole run of ``signoff run signoff/kv_array.toml -j 2 --record`` on H2 (checkout of 8cae625) ended
these checks before the machine's out-of-memory killer stopped it after about 110 minutes, while an
engine run, a partial top run and a CI trial shared the machine:

==========  ======================================================================================
Check       Result on H2
==========  ======================================================================================
lock        PASS, 2 of 2
design      PASS, 14 of 14
size        PASS, 2 of 2 (cells inside the engines not counted)
structure   PASS, 7 of 7 (120 listed lockup latches, 4 listed unread address bits)
grid        PASS, 7 of 7
equiv       PASS, 6 of 6, compared with ``scan_en`` and every scan flop's ``SE`` at 0
placement   PASS, 4 of 4
macros      PASS, 7 of 7
rtl         PASS, 6 of 6
crossings   FAIL, 8 of 9: the scan inputs' crossing into the engines was listed for ``func`` only and
            showed up unlisted in ``capture`` (listed for both in 4a6830b; the check then passed,
            9 of 9, on H5)
bench       PASS, 15 of 15
power       PASS, 3 of 3, over the workload's full-rate window (1,950.6 to 3,430.6 ns)
antenna     N/A, the kit has no antenna rules
==========  ======================================================================================

Mutants, gate-level simulation, coverage, routing, DRC, parasitics, timing, electrical, IR, levels and
record had not ended, so the top has no whole sign-off run yet. A partial run on H5 (crossings, routing
and timing) passed crossings, 9 of 9, and was stopped before routing and timing ended, to leave memory to
a CI trial. The bench and mutants of the top passed in the CI trial of c3197da (26 of 30 mutants
caught). In that of 59fe42c, after the bench's longer power-up reset, mutants caught 25 of 30: the
engines run no longer reached the packer's parity mutant. That run now uses seed 2, which catches it and
every mutant that seed 1 caught (3544f5b).

Not run or not closed
---------------------

Setup at the slow corner is not met on either run. No whole sign-off run of the top had ended when these
runs were recorded; Top sign-off runs records the whole runs that followed. The layout picture
``runs/kv_array_route.png`` now shows H7, drawn by ``scripts/layout_image.tcl`` from its final DEF.
