Engine placement and clock tree
===============================

The engine was taken through floorplan, scan swap, global placement, chain stitching by location, repair,
detailed placement and the clock tree at 740.7 ps from its first run (``make engine_views``). The outline is a
2:1 rectangle sized for 60% utilization of the synthesized cells and SRAMs. The six SRAMs stand along the
south edge under the M6 band, and every signal and scan pin is on the north edge on M5.

=========================  ====================  ====================
Figure                     ``CONTEXTS`` = 4      ``CONTEXTS`` = 5
=========================  ====================  ====================
Die (um)                   189.2 x 94.5          194.0 x 96.9
Cells after placement      37,426                40,445
Utilization after place    68%                   68%
Setup slack, placed        +49.3 ps              +54.9 ps
Setup slack, clock tree    +56.1 ps              positive (TNS 0)
Hold slack, clock tree     +5.9 ps               +5.4 ps
Cells after clock tree     45,911                49,434
SLVT share                 0.9%                  3.2% placed, 2.6% at tree
Global route overflow      0                     0
Scan chains                20 of 684 to 685      20 of 747 to 748
=========================  ====================  ====================

Setup slack is at the slow corner in func, with placement-estimated wires, 22 ps of uncertainty and 5% OCV
(10% on the SRAMs). The worst placed paths at five contexts are inside units and none is on the page-table
lookup, which keeps about 160 ps::

    54.9   u_sched   u_sched   u_sched/pointer[2]  -> u_sched/halves_free[1]
    58.6   u_ptw     u_ptw     u_ptw/pointer[2]    -> u_ptw/walk_key[19]

The tree has 247.5 to 270.6 ps of insertion and 23.1 ps of skew (``CTS-0901``). Hold repair after the tree added
about 8,000 cells, most of them on scan links between neighbouring flops and in short chains into the SRAM
inputs, which take 50 ps of hold. That is the main growth from placement to the tree.

The tightest global-route spot is over the staging SRAMs just below the band, at 119% of what detailed routing
can fill over 1.7% to 2.1% of the die, with no overflow left after the router's own passes::

    [INFO GRT-9011] Tightest area (156.2, 2.3) (158.5, 4.6) um: 119% of what detailed routing can fill; 2.1% of the die is above 100%.

Not run: shift and capture timing (left to sign-off), detailed routing, and any timing with extracted
parasitics. The views that the top reads were written behind the clock tree from estimated parasitics, so
their latency will move after routing.
