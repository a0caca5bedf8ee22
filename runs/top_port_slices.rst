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
placement wires, and overflow the tracks over capacity in the placement's route estimate. The top's scan flops decide the chain length, which is at most 1,000 by the
requirements, since every engine chain holds 747 or 748 flops.

====================================================  ===========  ===========  =========  =========  =========
Placement                                             Setup WNS    Setup TNS    Overflow   Top flops  Chain max
====================================================  ===========  ===========  =========  =========  =========
H7, no slices                                         -15.5 ps     -655 ps      140        35,725     971
slices unplaced, busy bit for every ID                -112.0 ps    -22,144 ps   not kept   not kept   not kept
slices' registers in boxes, page-list busy bits only  -85.8 ps     -2,196 ps    not kept   not kept   not kept
same, merger in a 72 um box at the east edge          -409.0 ps    -218,635 ps  1,349,654  40,212     1,000
merger output register kept, word masked by valid     -12.6 ps     -41.2 ps     34,266     41,605     1,009
no merger register, merger in a 130 um box            -1,600.6 ps  -1,142 ns    not kept   40,212     1,000
no merger register, slices' registers in boxes        -88.5 ps     -1,222 ps    not kept   40,212     1,000
slices' registers and own gates in boxes, 40 um east  -6.1 ps      -6.1 ps      20,158     40,212     1,000
same, transmit box 25 um                              -43.5 ps     not read     16,430     40,212     1,000
same, transmit box 80 um                              -267.1 ps    -80,088 ps   13,037     40,212     1,000
same, transmit box 120 um                             -544.5 ps    -188,026 ps  38,028     40,212     1,000
west slices in boxes, transmit slice free (H8)        -19.1 ps     -27.7 ps     195        40,212     1,000
====================================================  ===========  ===========  =========  =========  =========

Unplaced, the slices stood beside the arbiters, 250 um from their pins, and ``axi0_araddr`` missed by
83 ps. A busy bit for each of a port's 64 IDs, looked up by the head request's ID, took the arbiter's
pick 82 ps past the period, while the engines' return trackers already reuse a data ID only after its
last beat. Boxes for the merger overflowed the router's estimate. Synthesis renames a slice's gates, so a
box that held only its registers left its select 84 ps short. A register at the merger's output met
timing but brought every chain to 1,009 flops. Keeping each slice's registers, and the gates
that drive only them two levels back, in a box beside their pins met timing, but at the east edge the
transmit slice's own wires took the horizontal tracks that the 1,392 pin wires leave, at every box width
tried. H8 keeps the west slices in their boxes and leaves the transmit slice free.

Run H8
------

H8 is the top built from the RTL and scripts of bedecb7 with the engine views and GDS of 63f8372, from
synthesis to GDS by ``make array_gds`` (placement to GDS in about 30 minutes at 4 to 6 threads). Its
floorplan carries the new M7 band over each engine column (Functional drop at the top, below), its scan
ECO stage repairs by slack, and its clock stage is the builder's tree as on H7.

==========================================  ==================  ==================
Figure                                      H7                  H8
==========================================  ==================  ==================
synthesized cells, registers                65,764, 35,725      77,141, 40,226
placed setup WNS / TNS                      -15.5 / -655 ps     -19.1 / -27.7 ps
route overflow at placement                 140 tracks          195 tracks
setup after the tree                        -102.1 ps           -41.5 ps
global route overflow                       553 tracks          552 tracks
routed setup WNS / TNS, slow, extracted     -39.0 / -3,750 ps   -25.7 / -1,226 ps
routed hold, fast                           +8.9 ps             +4.5 ps
router markers                              0                   0
hold buffers: tree / global route / ECO     48,446 / 18,155 /   64,607 / 46,362 /
                                            about 12,100        13,378
routed cells                                181,330             247,979
SLVT share                                  9.4%                10.5%
==========================================  ==================  ==================

Hold buffers are the sums of the repair's counts in each stage's log. Of H8's routed cells, 124,239 are hold buffers, 41,566 repair buffers, 40,346 registers and latches,
35,932 logic cells and 5,896 clock cells (counted by instance name and cell type in the routed netlist).
The routed setup misses lie behind the ready inputs: the read request slices' output registers behind
``axi0_arready``, the ``tx_data`` outputs and the transmit slice's word behind ``tx_ready`` (the slice
stands about 120 um from its pins), and the read arbiters' request registers. The hold buffers grew by
58% for 12% more registers, which has not been traced to its paths. The scan ECO stage put 12 delay
cells on 12 of the 160 engine scan inputs (hold 1.9 ps before, 11.2 ps after, in ``shift`` at the fast
corner), and reports the whole top's shift hold at -5.0 ps, outside the engine inputs.

Functional drop at the top
--------------------------

On H7 the drop above the top's 1.6% lay at the nodes where the analysis feeds each engine copy's current
into its M6 supply pins, at the copy's centre. In the east column the VDD strap of the extra M7 pair over
the centre stood one minimum space from a regular VDD strap, and the grid generator dropped it without a
message, so that ``u_engine_3``'s feed node stood 1.1 um of 0.288 um M6 pin from its nearest via. The
floorplan now draws a band of 16 M7 pairs at the least spacing over each column's centre, with the
regular pairs at an eighteenth of the column pitch clear of it, and stops if a strap it asked for is
missing. The band takes 238 more M7 tracks an engine (666 of 3,030), and the global route's M7 capacity
fell by 8%. An own analysis with OpenROAD's drop tool on the routed top, calibrated on H7's floorplan
(3.55% against sign-off's 3.58%), read the band sizes as follows, VSS on the upper row's far rail:

======================  ==========  ==========
M7 band                 VDD         VSS
======================  ==========  ==========
H7                      3.55%       2.96%
3 pairs                 2.03%       2.20%
8 pairs                 1.88%       not run
16 pairs (committed)    1.77%       1.87%
32 pairs                1.70%       1.79%
======================  ==========  ==========

With the band, the far rail's drop splits into about 2.0 mV on the M6 pin, 0.9 mV in V6, 3.0 mV on M7,
3.8 mV on M8 and 2.0 mV on M9, so M7 cannot remove the spreading in M8 and M9 to the farther bump, and
1.6% needs a denser M8 and M9 mesh or another bump pattern. Moving the bumps 25 um so that both rails sit
as far from each engine centre read worse (2.15% and 2.35%). Those figures are estimates of the own
analysis; the sign-off command's figure on H8 is in Top sign-off runs.

Testbench and mutants
---------------------

The new RTL's mutant draw first caught 24 of 30 over all modules. Two survivors stood in new terms: the
clock unit's scan enable stuck at 1 before its new gating by ``test_mode``, and a select bit of the
packer's empty-marker queue. The testbench now judges every reset from the edge the interface gives, and
``+test=engines`` sends each engine a tile ending in a partial beat, a mark, a tile of whole beats, a mark
and a tile while the lanes are held, so that a mark waits behind a stalled beat on an even entry. The
check then caught 26 of 30 over all modules and 20 of 20 in control logic (``signoff run --only
mutants``, 1,527 s). The four survivors change nothing that a legal stimulus shows: a bit of the page
table cache's reset tag, which the sweep after reset reloads before any compare, ``reg_wdata[0]``, since
an engine register clears on any write whatever its data, a page-list clock gate's clock inverted, whose
half is never read while it is written, and ``core_rst`` in ``core_port_clear``, which the pin's own
term covers except in a reset shorter than the interface allows.

What was not run
----------------

The mutants, gate-level and coverage checks of the new RTL are judged only where a sign-off run below
says so. The packer's page read-ahead assertion fires in ``+test=reset_min`` with seed 3 on the new RTL
(engine 1, at 5,937 ns), since every page-list line of an engine now waits a full read latency for the
one before it. The run where it fires moves with the design's timing: on the variant with a register at
the merger's output it fired in ``+test=ranges`` instead, and ``+test=pages`` with seed 3, where it
fired on the RTL of b99c001, now passes. The run stays in the bench as a listed miss, and it stops the
coverage run, so coverage is not measured on this RTL.
