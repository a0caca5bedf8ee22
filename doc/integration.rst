KV-cache transfer engine array: integration notes
=================================================

``kv_array`` is a hard macro of 822.096 um by 301.86 um in its current floorplan with its signal pins on
the west and east edges and its supply on a 50 um bump grid. These notes give what the chip around it
must provide. Ports and registers are specified in the interface specification, and the clocking and
resets in the specification.

Clock and the budget reference
------------------------------

``clk`` enters on the west edge. Inside the array it is balanced from the pin to every port register
at both edges and to every engine, through the clock unit at the centre of the spine. The port
registers at the west and east edges are balanced with each other within the sign-off window.

Every port budget (370 ps for the AXI4 read ports, 330 ps for descriptor and completion, 300 ps for the
transmit stream) counts from the mean clock arrival at the top's registers (every register on ``clk``,
with the engines and the clock gates left out), which sign-off takes as its reference. The chip's clock
tree must therefore deliver ``clk`` to the array's pin earlier than to the chip's own registers on these
paths by the array's insertion delay, from the ``clk`` pin to that mean arrival. On the routed top of run
H16, with the sign-off command's extracted parasitics, it is as follows. Every register of the top is
clocked by phase 0, so the figure is the same in every mode within 0.1 ps.

=======  ===============================
Corner   Insertion delay, every mode
=======  ===============================
SS       725.3 ps
FF       435.7 ps
=======  ===============================

An early branch of the chip's tree toward the west edge alone would not help, because the array's port
registers on both edges are balanced with each other.

The AXI4-Lite master must run on ``csr_clk``, the array's ``clk_lite`` forwarded out of the west edge
without a register in its path. Its budget of 740 ps counts from the edge at the ``csr_clk`` pin. A
master on an outside divide-by-two of ``clk`` would have no defined phase against ``clk_lite``.

Read fabric
-----------

Both read ports issue only INCR bursts of 64-byte beats. The array has no size, burst, cache or
protection ports, and the fabric must drive the following values for every request of the array.

=============  =========  ===========================================================
Signal         Value      Meaning
=============  =========  ===========================================================
``ARSIZE``     3'b110     64 bytes a beat
``ARBURST``    2'b01      INCR
``ARLOCK``     1'b0       normal access
``ARCACHE``    4'b0011    normal, non-cacheable, bufferable
``ARPROT``     3'b010     unprivileged, non-secure, data
``ARQOS``      4'b0000
``ARREGION``   4'b0000
=============  =========  ===========================================================

``ARCACHE`` and ``ARPROT`` may be set otherwise where the system's memory map requires it. The array
does not depend on them.

The fabric must return the beats of one ID in order and may interleave IDs. It sees at most 64 IDs a
port and at most one burst outstanding on each.

Reset rule. The core reset does not cancel reads that have left the array, and the array holds
``rready`` low while it is in reset. The read fabric must therefore discard every outstanding read of
the array, whether its request was accepted or is still in the fabric, before ``rst_n`` is released.
No beat of a read issued before the reset may reach the array after it. A read returned after the
release would be taken as the answer to a new read on the same ID. The testbench asserts this with
read latencies longer than the 256-cycle sweep that follows the reset.

Resets
------

``rst_n`` and ``lite_rst_n`` are asynchronous and active low, and each must be held for at least 16
``clk`` cycles. Each may be applied alone. After the core reset, software programs ``PT_BASE`` and
``NUM_HEADS`` if they changed, and sets ``CTRL.ENABLE``. The array takes descriptors after its
256-cycle page-table sweep.

The lite reset returns ``CTRL``, ``PT_BASE`` and ``NUM_HEADS`` to their reset values while the engines
run on. Descriptors already accepted complete, but their walks and bursts issued after the lite reset
use ``PT_BASE`` 0 and ``NUM_HEADS`` 1. The chip must therefore apply the lite reset alone only while
``STATUS`` bits 15:8 are 0, or discard the transfers in flight, whose data may then come from the
wrong host addresses without an error in their completions. Afterwards software programs the
configuration again, invalidates the page-table caches as the interface specification requires after a
lite reset with transfers in flight (Collisions and order), and sets ``CTRL.ENABLE``.

Test protocol
-------------

Shift and capture are controlled by ``test_mode`` and ``scan_en`` alone. The clock unit makes every
shift and capture pulse from ``clk``, so the tester supplies a free-running ``clk`` at 740.7 ps or
slower.

1. Set ``test_mode`` to 1 with ``scan_en`` at 0. Every phase gate closes. The resets now come straight
   from the pins, and both must be high.
2. Set ``scan_en`` to 1. The clock unit takes ``scan_en`` through a two-flop synchronizer and then
   waits 8 settle cycles, so the first phase 0 pulse comes at the 11th ``clk`` edge after the edge that
   first samples ``scan_en`` high. That pulse ends count 0 of a 14-cycle period. Cycle ``n`` below is
   the edge that ends count ``n``. Phase ``k`` pulses in cycle ``3k`` of each period, and every chain
   moves one bit a period.
3. Drive ``scan_in`` for the chains of phase ``k`` in the cycle after phase ``k``'s pulse (cycle
   ``3k + 1``), so the bit arrives within the 40% budget before the next pulse of that phase. Chain
   ``c`` starts in engine ``c / 20``, and the chain and phase map gives each engine's phase.
4. Sample every ``scan_out`` between cycles 9 and 13 after the phase 0 pulse. The shift constraints
   (40% of the shift period as output delay) guarantee it from 6,222 ps, 8.4 cycles, after the phase 0
   edge. Every chain ends on a phase 0 flop, and the chain and phase map gives whether it inverts.
5. Shift as many periods as the longest chain holds flops. The chain and phase map gives the lengths,
   997 to 999 flops.
6. End the pass in its last period. ``scan_out`` is 0 while the ``scan_en`` pin is low, so sample it in
   cycle 9 or 10 and then set ``scan_en`` to 0 before the edge of cycle 11. The pass ends with the
   period at whose cycle 11 edge ``scan_en`` is sampled low. A fall first sampled in cycle 12 or 13
   shifts one more whole period. The gates then stay closed for 8 cycles, every phase gate passes
   exactly two ``clk`` pulses, at the 9th and 10th edges after its cycle 13, and the gates close again.
7. Set ``scan_en`` to 1 after the capture pulses to unload the result while loading the next pattern.
   Shifting restarts at count 0 as in step 2, with the first phase 0 pulse at the 11th edge after the
   edge that first samples ``scan_en`` high.
8. To leave test, set ``scan_en`` to 0, then ``test_mode`` to 0, and apply both resets for at least
   16 cycles before functional use.

Supply and floorplan
--------------------

Bumps stand on a 50 um grid over the whole outline, VDD and VSS alternating, and feed the array's M9
straps. The array routes signals to M7 and supply to M9. The chip's IR-drop budget for the array is
1.6% from the bumps to the engines' pins, and the engines take 0.8% inside, 2.4% in all at workload
power. The read ports, descriptor, completion, AXI4-Lite, ``csr_clk``, clock, resets and test pins are
on the west edge, the transmit stream on the east edge, next to the fabric port it feeds.

Hand-off views
--------------

The hand-off comes from the final sign-off run and is built by the Makefile:

=====================  ========================================================================
View                   Content
=====================  ========================================================================
GDS                    ``kv_engine`` and ``kv_array``, merged with the cells and SRAMs
LEF                    abstracts of both levels, the engine's reserved M6 band shown free
Liberty                timing views of both levels at the slow and fast corners, in every mode
Netlist                the final netlists with stitched scan chains
SPEF                   extracted parasitics of both levels
SDC                    constraints by mode (``func``, ``shift``, ``capture``) for both levels
Chain and phase map    every chain's ``scan_in`` and ``scan_out``, length and phase
IR reports             static drop in ``func`` and ``shift`` with the worst figure and location
=====================  ========================================================================

Figures that rest on the SRAM's typical-only timing model are estimates. They are marked so in the
specification and in the timing reports.
