Spine clock tree
================

The builder's own tree on the top (``flow/kv_array/clock.tcl``, ``-max_skew 25``) spreads the top's
registers over about 80 ps at global route on run H7, and hold repair then inserts about 66,000 buffers,
most of them on shift paths between store registers. The alternative clock stage
``flow/kv_array/clock_spine.tcl`` (with its procedures in ``clock_trunk.tcl``, chosen by
``ARRAY_CLOCK = clock_spine``) builds the tree from the floorplan instead. It is the first of the attempts
that the plan's clock target allows, and it is not the default.

The stage buffers the ``clk`` wire from the west pin to the clock unit, then runs a binary trunk from
phase 0 along the middle of the spine to 16 taps (8 columns by the two halves of the spine), with its
cells placed by script and held while the rest is built. Every top clock gate on phase 0 is copied by
tap, so that no gated branch leaves its tap, and 142 copies take the registers of other taps. Each phase
gate drives its two engines through a buffer of its own, balanced against the insertion delay of the
engine's timing view (218 to 229 ps at SS minimum, 250 to 261 ps maximum). The trees below the taps are
built with ``-clk_nets`` in passes, and delay buffers balance the branches on global routes at the slow
corner.

Both versions ran from H7's placement (RTL of b99c001) through detailed routing, with 0 router markers.
Spread is the range of the midpoint of early and late arrival over the top's 35,577 edge-triggered
registers at the slow corner, and p1 to p99 the range without the outer 1% at each end.

=============================================  ===================  ===================  ===================
Figure                                         H7, builder's tree   spine tree, v7       spine tree, v8
=============================================  ===================  ===================  ===================
spread at global route, slow (p1 to p99)       80.3 ps (64.8)       101.6 ps (73.9)      79.6 ps (50.8)
mean latency at global route, slow             774 ps               782 ps               821 ps
hold buffers, clock stage                      48,096               35,211               38,592
hold buffers, global route                     18,155               13,892               14,778
routed setup WNS / TNS, slow                   -39.0 / -3,750 ps    -58.5 / -6,246 ps    -52.1 / -14,289 ps
routed hold, fast                              +8.9 ps              +10.2 ps             +8.0 ps
routed cells                                   181,330              164,619              169,346
of them hold buffers                           78,448               61,216               65,525
of them clock cells                            3,695                5,909                6,092
power at global route, total / clock           61.8 / 3.37 mW       63.7 / 5.94 mW       65.6 / 6.06 mW
=============================================  ===================  ===================  ===================

v8, the committed version, balances on global routes and in a last round over all branches, where v7
balanced on placement estimates. Neither reaches the plan's aim of 50 ps between the top's registers by
the timer's derated measure: 5% of derate either way on about 800 ps of latency is 80 ps alone, and the latency comes from the floorplan (about
150 ps of input wire to the clock unit, 200 ps of trunk to the ends). The remaining hold buffers sit on
shift hops between registers of different gates in one tap, whose clock paths share nothing for the last
110 to 120 ps. Reordering the scan segments after the tree, so that neighbours in a chain share a leaf,
is the second attempt, below. Without the builder's useful
skew the ``axi*_arready`` paths lost 30 to 45 ps of setup. The figures come from the layout tool's timer
and counts by script, and no sign-off check has run on either version. The power figures use the
default activity, not the workload's.

Scan reorder after the tree
---------------------------

The second attempt keeps the builder's tree and changes the scan order instead
(``flow/kv_array/scan_reorder.tcl``, chosen by ``ARRAY_SCAN_REORDER = 1``). Between the clock stage's
setup and hold repairs it traces each top segment from its ``scan_out`` gate, keeps each segment's first
and last flop, deals the flops between them out again across the segments of the same row, grouped by
the clock net at their clock pin, and walks each segment leaf by leaf. A hop between leaves is priced by
its wire, the clock stages its two flops do not share and the later arrival of the capturing leaf, and
the scan wire of a flop with under 50 ps of setup slack counts ten times. SI pins are stitched straight to
the previous flop and the buffers of the old hops go. The stage stops if a segment's length or ends
change or a flop is lost or doubled.

Run from H8's placement (RTL of bedecb7) through global route, against H8's own logs:

=============================================  ===================  ===================
Figure                                         H8                   reordered
=============================================  ===================  ===================
hops within one clock leaf, of 40,052          7,456                35,975
scan hop wire                                  152.9 mm             199.3 mm
clock stage: setup WNS, TNS, slow              -41.5 ps, -17.9 ns   -41.0 ps, -19.0 ns
clock stage: hold buffers                      64,607               12,947
global route: hold buffers                     46,362               19,508
global route: setup WNS, TNS, slow             -70.7 ps, -43.0 ns   -90.7 ps, -46.5 ns
global route: hold WNS, fast                   -10.3 ps             -17.5 ps
cells at global route                          248,247              181,178
=============================================  ===================  ===================

Chains stay at 998 to 1,000 flops with 120 lockup latches, the chain map traced from the reordered
netlist equals the committed one, and ``make shift_sim`` and ``make capture_sim`` pass on it. The
reorder cuts hold buffers by 70%, but the global route has 908 overflowing edges against 608, and setup
there is 20 ps worse, on long wires (``far_hop`` to ``far_beat``, ``bus_beat`` to the engines' read data)
that have 70 to 200 ps to spare on placement estimates. The cause (added scan wire or another repair path)
was not separated. It was not taken through detailed routing, so the option stays off, and the top's
register spread is unchanged by it. Run H9 met setup without it (Top sign-off runs).
