Top clock tree and routing
==========================

The top was taken from placement through the clock tree, global routing with repair and a detailed route
bounded to four iterations (``make array_route array_final array_gds``). Each run below changed one
thing that the previous run's paths or congestion pointed to. All slacks are func setup at the slow
corner, read on placement estimates or on global routes as the column says.

Runs
----

========  =====================================================  =========  =========  ==========  =============
Run       Change                                                 Placed     Global     After tree  Global routes
                                                                                       (placed)    after repair
========  =====================================================  =========  =========  ==========  =============
base      spine of 300 rows, engine views from the clock tree     0.0 ps     -301 ps    -400.8 ps   -210.1 ps
regions   router store, near and far bus registers in boxes      -259 ps    -565 ps    not run     not run
far box   far bus register in a box over its engines             -10.1 ps   -348 ps    not run     not run
hop       far hop register, far box, ready load selects          -55.4 ps   -392 ps    -92.8 ps    overflow
tall      as hop, spine of 400 rows                               0.0 ps     -146 ps    -84.1 ps    overflow
E         400 rows, hop, no box, earlier engine views             0.0 ps     -221 ps    -75.5 ps    -189.8 ps
F         as E, far box clear of the pin rows, lane next word,    0.0 ps     -242 ps    -81.1 ps    -822.3 ps
          routed engine views
G         as F, no repair_design on global routes                 0.0 ps     -242 ps    -81.1 ps    -197.8 ps
========  =====================================================  =========  =========  ==========  =============

"Overflow" marks a global route that stopped on congestion with the layer adjustments tried in that run
(0.4 on M2, 0.25 on M4 and M6).

Diagnosis and fixes
-------------------

The return bus runs from a slot store of 12 beats through a 12-to-1 select to engines up to 700 um
away. With two register stages, the select and the far half of the row did not fit one period
(``far_beat`` -301 ps, then ``u_engine_3/r_data`` -180 ps once the register stood over its engines).
Compact boxes for the store and the bus registers packed the wires against the engines' pin rows
(3,029% of what detailed routing can fill at one corner), so only the far bus register keeps a box,
12 um clear of the pin rows. The far beats take one hop register beside the store, and the return bus
then left the list of failing paths in run G.

After the clock tree, ``tx_ready`` and ``axi*_arready`` reached clock-gate enables whose clock pins see
the edge up to 170 ps before the registers behind them (-400.8 ps). The gates now follow registered
state and the ready inputs select the load at each register (-92.8 ps after the tree). In run G the
worst paths are the 1,376 transmit-lane registers behind ``tx_ready`` (-197.8 ps), the engines'
upward hop registers (``g_hop[*].u_hop_up``) and the west read requests.

In run F, repair_design on global routes added 74,566 buffers on 54,819 nets that run over the engines,
in chains of small buffers about 20 um apart, and the hop paths into the engines reached -822 ps. The
global-route stage now runs setup and hold repair alone.

The first detailed route, on the 300-row spine, left 231,842 markers after two iterations, most of
them shorts on M2, M4 and M6. The spine was raised to 400 rows (108 um), which took the share of the
die above what detailed routing can fill from 14% to 7.5% at placement. The detailed route of run E
still began with 362,846 markers, so the spine height alone does not explain them.

Routed top (run G)
------------------

Run G went on through the detailed route, bounded to four iterations, the final stage and the GDS merge,
from the checkout of 7a5ab03 with the global-route, route and final scripts of cc8a973 and the engine's
routed views of 63f8372. Global routing ended with an overflow of 1,992 tracks, and 13.3% of the die above
what detailed routing can fill, at worst 279% at the east edge beside ``u_engine_7``. The detailed route
began with 536,144 markers and ended with 243,843::

    Viol/Layer       M2     M3     M4     M5     M6     M7
    eolKeepOut    25250   8466  33146   5246   7820    926
    EOL           12784   3423  12528   1737   2788    293
    Short         27024  15428  19358   8378  13288   4003
    Open            123    131    110    107    213     69

The extractor then refused the layout (``RCX-0577``, 44,015 faults, opens among them), so the final stage
wrote its database, DEF and netlist and read timing on global-route estimates: setup -209.1 ps at the slow
corner (TNS -104 ns), hold -0.4 ps at the fast corner. The final top has 165,883 cells without fillers and
taps, 24.8% of them SLVT, and 72% utilization with the engines. The GDS is the routed DEF merged with the
kit's cell layouts and the engine's GDS. The worst endpoints by group are 831 transmit-lane data registers
and 273 address registers behind ``tx_ready``, 441 return edge registers of the read ports, and 243
upward hop registers.

Sign-off of the routed top
--------------------------

A whole run of ``signoff run signoff/kv_array.toml -j 2`` was started on the routed top of run G and
stopped after 50 minutes, before most checks had ended, since its placement check alone took 37
minutes. The checks that had ended:

==========  ======================================================================================
Check       Result
==========  ======================================================================================
lock        PASS, 2 of 2
design      PASS, 14 of 14
size        PASS, 2 of 2 (cells inside the engines not counted)
structure   FAIL, 6 of 7: ``csr_araddr[1:0]`` and ``csr_awaddr[1:0]`` unread, since listed under
            ``[[allow]]`` with their reason
placement   PASS, 4 of 4
antenna     N/A, the kit has no antenna rules
==========  ======================================================================================

Bench, mutants, gate-level simulation, coverage, equivalence, crossings, routing, DRC, LVS, timing in the
three modes, power and IR had not ended, so no whole sign-off run of the top exists yet. Routing, DRC and
parasitics are expected to fail on this layout.

Not run or not closed
---------------------

The top's timing is not closed on global routes. The clock tree's latency is 512 to 795 ps from the
clock unit at the spine's centre, and the top's registers lie 136 ps apart by the timer. No ECO stage
has run on the routed top.
