Port slices and run H8
======================

The top's whole sign-off run on H7 missed setup by 50.3 ps at the slow corner on the ``axi*_arready``
paths. The read ports' address registers stood 250 to 350 um from their west-edge pins, ``arready``
reached them as a load select, and their ``araddr`` outputs missed as well, so neither placement nor
clock skew could mend both. ``tx_ready`` reached about 1,376 lane registers at the east edge in the same
way. Review item A1 proposed a register slice at each port, and run H8 is the first top built with them.

The change
----------

Each AXI4 read port, the completion port and the transmit port now end in a two-entry slice
(``kv_port_slice`` for the read requests and completions, ``kv_tx_slice`` for the transmit stream).
A slice's output register drives the pins, and its ready toward the logic behind it is a register, so a
ready input reaches only the slice's valid flops and its output load select. The same change holds each
engine's page-list reads to one in flight on ID 14 in the read arbiters, as the interface requires, and
clears every port's handshake registers from the reset pin, so that the ports stop at the first edge of
``clk`` at which a reset pin is sampled low, from any start state. Before it landed, the change was read
against the requirements, and rows B1 to B10 of the review table hold the findings and what became of
them.

The testbench was changed first. It now fails a read on an ID whose previous read has not returned its
last beat, and judges the valid and ready outputs from the first edge of the power-up reset. On the RTL
of b99c001 the first check fails in 11 of the 12 runs (ID 14 of every engine, first in
``+test=misses`` at 242.7 ns), and the second in all 12 runs, from the first edge after power-up. Both
pass on the new RTL.

Placement trials
----------------

Each row is a placement of the whole top (floorplan, global placement, repair and scan stitching) from
the RTL named, with the engine views of 63f8372. Slack is the worst setup slack at the slow corner with
placement wires. The top's scan flops decide the chain length, which is at most 1,000 by the
requirements, since every engine chain holds 747 or 748 flops.

==========================================================  ==========  ===========  ==========  ===========
Placement                                                   Setup WNS   Setup TNS    Top flops   Chain max
==========================================================  ==========  ===========  ==========  ===========
H7, no slices                                               -15.5 ps    -655 ps      35,725      971
slices unplaced, busy bit for every ID                      -112.0 ps   -22,144 ps   not kept    not kept
slices' registers in boxes, page-list busy bits only        -85.8 ps    -2,196 ps    not kept    not kept
same, merger in a 72 um box at the east edge                -409.0 ps   -218,635 ps  40,212      1,000
merger output register kept, transmit word masked by valid  -12.6 ps    -41.2 ps     41,605      1,009
no merger register, merger in a 130 um box                  -1,600.6 ps -1,142 ns    40,212      1,000
no merger register, slices' registers in boxes              -88.5 ps    -1,222 ps    40,212      1,000
slices' registers and their own gates in boxes (H8)         -6.1 ps     -6.1 ps      40,212      1,000
==========================================================  ==========  ===========  ==========  ===========

Unplaced, the slices stood beside the arbiters, 250 um from their pins, and ``axi0_araddr`` missed by
83 ps. A busy bit for each of a port's 64 IDs, looked up by the head request's ID, took the arbiter's
pick 82 ps past the period, while the engines' return trackers already reuse a data ID only after its
last beat. Boxes for the merger overflowed the router's estimate. Synthesis renames a slice's gates, so a
box that held only its registers left its select 84 ps short. A register at the merger's output met
timing but brought every chain to 1,009 flops. The last row keeps each slice's registers, and the gates
that drive only them two levels back, in a box beside their pins.

What was not run
----------------

The mutants, gate-level and coverage checks of the new RTL are judged only where a sign-off run below
says so. The packer's page read-ahead assertion fires in ``+test=reset_min`` with seed 3 on the new RTL
(engine 1), since every page-list line of an engine now waits a full read latency for the one before
it. The run stays in the bench as a listed miss.
