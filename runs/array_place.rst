Top placement
=============

The top was synthesized with the engines as black boxes timed by their views, and placed on an 803 x 270 um
die (``make array_place``): two rows of four engines (the upper row mirrored about the x axis) with 10 um
channels and an 81 um spine that holds the top's cells, the clock unit held at the spine's centre, ports on the
west edge and transmit on the east. The grid runs M7 to M9 over the whole die with 80 bumps on a 50 um grid as
M9 pins, joined to the engines' M6 strap pins.

Runs
----

=====================================================  ============  ============  =======================
Run                                                    Setup WNS     Setup TNS     Note
=====================================================  ============  ============  =======================
First placement, engine stand-in abstract              -93 ps        n/a           pins on M4 in the edges
Real engine views, before the band pins                -152.6 ps     -3,459 ps     ``axi0_arready`` path
Scan and read-data pins in the engines' M6 bands       -13.3 ps      -29.2 ps      6 endpoints
Same layout read on its global routes                  -242 ps       -115 ns       return bus
=====================================================  ============  ============  =======================

Slack is at the slow corner in func with ideal clocks. Global routing ends with no overflow on any layer
(usage M2 39%, M3 18%, M4 50%, M5 14%, M6 30%, M7 6%). The tightest area is at the spine's upper edge beside
``u_engine_6``, at 119% of what detailed routing can fill. The top had 87,144 cells after repair (58,487
synthesized), 18,270 um2 of cells, 74% utilization with the engines, and 19.6% SLVT.

Worst paths of the best placement, by unit::

    -13.3  u_id_router_0/1.bus_beat[*]        -> u_engine_3/7 r_data   (arrival 562 ps)
     -2.9  u_reset_sync.u_sync_core.stage2    -> u_tx_merger.g_out[*].data
     -1.8  tx_ready                           -> u_tx_merger.queue_count
     +1.8  axi1_arready                       -> u_read_arb_1 queue and credit registers

Diagnosis
---------

The return bus leaves each router from one register stage and reaches all four engines of its row over about
650 um, 520 bits wide. Placement estimates put it within the period, but its global routes read 242 ps short,
so the far engines need a hop register as every other engine-facing signal has. Holding the bus registers
midway along each row instead made the placed paths worse (-152 ps) and overflowed 18,800 gcell edges over the
engines, so that was dropped. The core reset leaves its synchronizer as one net to every core register of the
top, about 700 ps deep. The read arbiter's queue arithmetic takes ``axi*_arready`` straight from the pin.

Pins beside the engines on M4 had overflowed the 8 um edge strips. The scan ports and part of the read data
were moved into each engine's free M6 band, with their edge registers in the strip beside it, which cleared
that overflow and took the slack from -152.6 to -13.3 ps.

Not run: the clock tree, routing, and any repair on the global routes. Setup repair used about 11,400 delay
cells of the HB family as repeaters, which the kit's usual bar on ``*xp*`` cells leaves free.
