Top scan chains
===============

The top's 160 chains are stitched by ``flow/kv_array/scan.tcl``, which ``place.tcl`` runs right after the
first global placement of the top (``make array_place``). Chain ``c`` runs from ``scan_in[c]`` through chain
``c mod 20`` of engine ``c / 20``, a DLLx1 lockup latch where that engine is not on phase 0, and a segment
of the top's own flops on phase 0, to an AND gate that holds ``scan_out[c]`` low while the internal scan
enable is low. The latch is clocked by the engine's own phase clock, so it is open while that clock is low.

The phases are traced in the netlist from each flop's and each engine's clock pin back to the phase gates
of the clock unit, and the script stops if a top flop is not on phase 0 or a chain would pass to a later
phase. Each row's 80 chains share the top flops of their half of the die, cut west to east into stripes of
equal count and given to the chains in the order of their engine pins. A stripe is walked in an even number
of columns out from the engine's edge and back. If a synchronizer's first stage would end a chain, it
changes places with the flop before it.

Results
-------

The figures below are from the placed top (``3_place``) with the placed engine netlist, both from the
checkout of 8182ec5.

======================================  =================================================================
Figure                                  Value
======================================  =================================================================
Chains                                  160, 40 on each engine phase
Engine chain                            747 to 748 flops
Top segment                             216 to 217 flops (34,681 flops in all)
Chain length                            963 to 965 flops (37, 101 and 22 chains), 0.2% apart
Lockup latches                          120, on chains 20 to 119 and 140 to 159
Registers off the chains                the clock unit's ``test_mode_sync``, ``state[2:0]``, ``count[3:0]``,
                                        ``phase_open[3:0]``, ``scan_enable`` and ``lite_open``
Chain ends on a synchronizer            none
Floorplan check                         0 of 54 checks failed
Shift simulation, flush                 passed, 1,029 periods (10.7 us simulated), 13 s
Shift simulation, load, capture,        passed, two passes of 1,029 periods, 28 observed flops, 27 s
unload
======================================  =================================================================

The chain and phase map (``doc/generated/scan_chains.csv``) is written by ``make scan_map`` from the netlists
of both levels and gives each chain's engine, phases, latch, lengths, inversion and last flop.

In ``shift`` at the placement, with ideal clocks, every chain path meets its margins at both corners. The
tightest are the hold of the engine's output into its latch and the SI hold between neighbouring top flops::

    scan_lockup_157/D   setup  slow   150.2 ps    (shift_ph1, from u_engine_7)
    scan_lockup_44/D    hold   fast    41.3 ps    (shift_ph2, from u_engine_2)
    latch Q to phase 0  setup  slow  3,143.8 ps   hold fast 2,602.4 ps
    scan_out[74]        setup  slow  5,025.5 ps   scan_out[0] hold fast 84.5 ps
    SI of u_read_arb_0.skid[4]  hold fast  13.4 ps

The shift constraints needed no change for the latches. Each latch is clocked by its engine's phase clock,
so the engine-to-latch path is timed within that phase and the latch-to-top path from that phase to phase 0.

Cost in the layout
------------------

The stitching was first run with each stripe walked in two halves. Walking it in columns cut the wire
between neighbouring segment flops from 103 to 79 mm (Manhattan distance before repair). The wire from each
segment's end to its ``scan_out`` pin is 83 mm in both.

================================  ===========  ===========  ===========  ==========  =============================
Run (``func``, slow corner)       Cells        Route WNS    Route TNS    Overflow    Routing use, tightest area
================================  ===========  ===========  ===========  ==========  =============================
No chains                         92,217       -301.0 ps    -67.6 ns     0           25.6%, 126% (13.0% over 100%)
Chains, stripes in two halves     93,511       -308.5 ps    -116.3 ns    1 on M6     28.4%, 133% (14.9%)
Chains, stripes in columns        93,431       -290.1 ps    -113.4 ns    1 on M6     28.1%, 131% (14.7%)
Same, and an incremental          94,633       -228.3 ps    -57.2 ns     0           27.8%, 129% (13.7%)
timing-driven global placement
after stitching
================================  ===========  ===========  ===========  ==========  =============================

Slack is on the global routes after repair. Every run has 0.0 ps of setup slack on placement wires. The worst
paths in every run are on the return bus into the far bus registers (``u_id_router_*.far_beat``), as
before::

    u_id_router_1.far_beat[103]  -308.5 ps   chains, two halves
    u_id_router_0.far_beat[3]    -301.0 ps   no chains

The chains add about 11% to the routing demand, which costs the return bus most of its TNS. The last row
is from a copy of ``place.tcl`` with ``global_placement -timing_driven -routability_driven -incremental
-density 0.6`` after the stitching, as the engine's flow has. It is not in the flow.

Checks seen to fail
-------------------

Each check was run once on a bad input:

* The floorplan check on a DEF in which chain 45 has lost its latch and chain 77 its last flop fails three
  checks, ``chain 45: no lockup latch between u_engine_2 (phase 2) and ...``, ``159 of 160 chains traced``
  and ``34680 of the top's 34681 scan flops on chains``. Without an engine DEF it fails on that alone.
* The flush on a top netlist in which one flop is cut out of chain 45 fails with ``pass 0, chain 45 (phase 2,
  964 flops): 34 of 66 bits wrong`` and ``chain 45 shows 963 flops``.
* The flush on a top netlist in which the last flop of chain 0 (phase 0) is moved in front of engine 2's
  chain 5 (phase 2) shows the failing case of the design review's shoot-through finding. That chain holds
  965 flops but gives back its bits after 964 periods with 965 inversions (``chain 45 shows 964 flops,
  inverting``), because the engine's first flop takes the bit that the top flop took six cycles before.
* The capture run on a top netlist in which engine 0's reset hop takes its bit from the first synchronizer
  stage fails with ``u_reset_sync.u_engine_hop.stage[0][0] (chain 27, flop 803) captured 0, expected 1``.

After the far return beats' hop register
----------------------------------------

The hop register and the taller spine (5333208, 02714c3) bring the top to 35,725 scan flops. Placed from
the checkout of 65bf2be, the segments hold 223 to 224 flops, the chains 970 to 972 with the same 120
latches, the floorplan check passes and both simulations pass against the regenerated map (1,036 periods a
pass). The flush's shift activity for the drop in shift can be written as SAIF. With 200 periods beyond
the longest chain, counted from ``chains_full_ps`` (10,107,660 ps), it covers 2.08 us with no net unknown.

Not run or not checked
----------------------

The clock tree, routing and hold repair of the top were not run, so the shift hold figures above have ideal
clocks. The simulations run the placed netlists without delays, so they show the order of the chains and
the phase sequence but not that the latches hold their bits against real clock skew, which rests on
static timing. The capture run checks the pulse count through 28 flops whose captured values are known, not
the captured state of the whole design. No sign-off run has judged the latches yet.
