KV-cache transfer engine array: ports and registers
===================================================

The array ``kv_array`` has two AXI4 read ports, a descriptor input, a completion output, a 1024-bit
transmit stream, an AXI4-Lite register port and the test ports. Everything seen at these ports is
specified here. Formats of the host page table, the source pages and the receiver stream, and the
reset lengths, are given in the specification.

Every output is driven by a register, and the transmit lanes' data, address and last flag leave theirs
through an AND with the lane's valid. Every input feeds a register at its edge, and a ready input
selects the load of the output register it serves, never a clock gate's enable. ``arready``,
``cpl_ready`` and ``tx_ready`` end in a two-entry slice beside their pins, where they reach only the
slice's valid flops and the load select of its output register (and, for ``tx_ready``, the eight flops
that report a taken last beat). All valid/ready interfaces follow the AXI rule. A transfer takes place at a rising edge where valid and
ready are both high, and a source keeps valid and its payload unchanged until the transfer. The slices
pass one transfer every cycle while ready stays high.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ======  =========================================================================
Port              Dir    Width   Function
================  =====  ======  =========================================================================
``clk``           in     1       core clock, 740.7 ps, on the west edge
``rst_n``         in     1       core reset, active low, asynchronous, at least 16 ``clk`` cycles
``lite_rst_n``    in     1       lite reset, active low, asynchronous, at least 16 ``clk`` cycles
``csr_clk``       out    1       ``clk_lite`` (every second ``clk`` cycle) for the AXI4-Lite master
``test_mode``     in     1       1 in ``shift`` and ``capture``, where the resets come from the pins
``scan_en``       in     1       1 requests shift, 0 requests capture (capture sequencer)
``scan_in``       in     160     chain inputs, chain ``c`` starts in engine ``c / 20``
``scan_out``      out    160     chain outputs, low while ``scan_en`` is low
================  =====  ======  =========================================================================

The RTL ties ``scan_out`` to 0. The chains are stitched after placement, and each ``scan_out`` passes an
AND gate with the buffered ``scan_en`` pin, so that it falls with ``scan_en`` and not with the clock unit's
internal scan enable, which ends the current shift frame first.

Descriptor and completion
~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ======  =========================================================================
Port              Dir    Width   Function
================  =====  ======  =========================================================================
``desc_valid``    in     1       descriptor valid
``desc_ready``    out    1       high when ``CTRL.ENABLE`` is 1 and some engine has a free context
``desc_data``     in     128     descriptor
``cpl_valid``     out    1       completion valid
``cpl_ready``     in     1       completion ready
``cpl_data``      out    32      completion
================  =====  ======  =========================================================================

``desc_ready`` is low in the cycle after every acceptance, so at most one descriptor is accepted every
two cycles. It is registered and computed from the top's count of descriptor credits. After a context
frees, its credit raises ``desc_ready``, while ``CTRL.ENABLE`` is 1, no later than one cycle after the
context's completion first shows on ``cpl_valid``. The top picks the engine among those that hold a
credit, in increasing engine index from the engine picked last (engine 0 after a core reset).

==========  ==================  =================================================================
Bits        Field               Meaning
==========  ==================  =================================================================
15:0        ``seq``             sequence, part of the page-table key, returned in the completion
22:16       ``layer_first``     first layer
23          reserved            ignored
31:24       ``layer_count``     layers, 0 to 255, layer ``i`` is ``(layer_first + i) mod 128``
37:32       ``head_first``      first head
39:38       reserved            ignored
46:40       ``head_count``      heads, 0 to 127, head ``j`` is ``(head_first + j) mod 64``
47          reserved            ignored
59:48       ``block_first``     first token block
67:60       ``block_count``     blocks, 0 to 255, block ``b`` is ``(block_first + b) mod 4096``
70:68       ``rx_page_code``    receiver page size ``512 << rx_page_code`` bytes
71          reserved            ignored
74:72       ``dst_offset``      element offset (0 to 7) of the first element in its first beat
79:75       reserved            ignored
127:80      ``page_list_addr``  host address of the receiver page list, bits 5:0 taken as 0
==========  ==================  =================================================================

==========  ==========  =================================================================================
Bits        Field       Meaning
==========  ==========  =================================================================================
15:0        seq         the descriptor's ``seq``
23:16       tag         the descriptor's number in acceptance order since the core reset, modulo 256
26:24       engine      the engine that ran it
27          read error  some data or page-list beat of the descriptor had ``rresp`` other than OKAY
28          page fault  some tile of the descriptor faulted
31:29       zero
==========  ==========  =================================================================================

Tags repeat every 256 acceptances, so software that keeps a descriptor open across 256 others matches
its completion by engine, tag and ``seq``, in the engine's completion order.

AXI4 read ports
~~~~~~~~~~~~~~~

Both ports (``axi0_`` for engines 0 to 3, ``axi1_`` for engines 4 to 7) have these signals.

================  =====  ======  =========================================================================
Port              Dir    Width   Function
================  =====  ======  =========================================================================
``arvalid``       out    1       read request valid
``arready``       in     1       read request ready
``arid``          out    6       ``{engine index within the row, engine ID}``
``araddr``        out    48      byte address, 64-byte aligned
``arlen``         out    8       3 for data (four beats), 0 for page-table and page-list lines
``rvalid``        in     1       read data valid
``rready``        out    1       read data ready
``rid``           in     6       ID of the beat
``rdata``         in     512     data
``rresp``         in     2       OKAY (0) or an error
``rlast``         in     1       last beat of the burst
================  =====  ======  =========================================================================

Every read is an INCR burst of 64-byte beats. Size, burst type, cache and protection signals do not
leave the array. The integration notes give their values. Engine IDs 0 to 13 carry data, 14 page-list
lines and 15 page-table lines.

Each of a port's 64 IDs carries at most one read at a time, except an engine's page-list ID (``arid``
bits 3:0 = 14). Page-list lines are single-beat reads, and an engine can have up to two of them in
flight on that ID for each context, ten at five contexts. The fabric must return the reads of one ID in
the order it accepted them, as AXI4 requires. On every other ID, page-table lines included, the array
issues the next read only after the ``rlast`` beat of the previous one was accepted. Reads on different
IDs may return in any order.

Transmit stream
~~~~~~~~~~~~~~~

=================  =====  ======  ========================================================================
Port               Dir    Width   Function
=================  =====  ======  ========================================================================
``tx_valid``       out    1       OR of the lane valids
``tx_ready``       in     1       the word is taken when ``tx_valid & tx_ready``
``tx_data``        out    1024    lane ``e`` is bits ``128e+127:128e``
``tx_lane_valid``  out    8       lane ``e`` carries a beat
``tx_lane_last``   out    8       lane ``e``'s beat is its descriptor's last
``tx_lane_addr``   out    352     lane ``e`` is bits ``44e+43:44e``, destination address bits 47:4
=================  =====  ======  ========================================================================

A lane that carries no beat has zero data, address and last flag.

AXI4-Lite
~~~~~~~~~

All signals are timed against ``csr_clk``. Addresses are 16-bit byte addresses, data is 32 bits, and
``csr_awaddr`` and ``csr_araddr`` bits 1:0 are ignored.

==========================================================  =====  ========================================
Ports                                                       Dir    Function
==========================================================  =====  ========================================
``csr_awvalid``, ``csr_awaddr[15:0]``                       in     write address
``csr_awready``                                             out
``csr_wvalid``, ``csr_wdata[31:0]``, ``csr_wstrb[3:0]``     in     write data, byte strobes
``csr_wready``                                              out
``csr_bvalid``, ``csr_bresp[1:0]``                          out    write response, OKAY or SLVERR
``csr_bready``                                              in
``csr_arvalid``, ``csr_araddr[15:0]``                       in     read address
``csr_arready``                                             out
``csr_rvalid``, ``csr_rdata[31:0]``, ``csr_rresp[1:0]``     out    read data and response
``csr_rready``                                              in
==========================================================  =====  ========================================

One write and one read may be outstanding at once. AW and W may arrive in either order. A further
write or read is taken only after the previous one's response.

Registers
---------

=========  ==============  ======  ====================================================================
Address    Name            Access  Function
=========  ==============  ======  ====================================================================
0x0000     ``ID``          ro      0x4B560001
0x0004     ``CTRL``        rw      bit 0 ``ENABLE``, descriptors are accepted only while 1, reset 0
0x0008     ``STATUS``      ro      bit 0 a page-table sweep is pending or running in some engine,
                                   bits 15:8 engine ``e`` holds a descriptor that has not
                                   completed, bit 16 core domain in reset
0x000C     ``INVALIDATE``  wo      writing 1 to bit 0 starts a sweep of every engine's page-table
                                   cache, reads 0
0x0010     ``PT_BASE_LO``  rw      ``PT_BASE`` bits 31:6 in bits 31:6, bits 5:0 read 0, reset 0
0x0014     ``PT_BASE_HI``  rw      ``PT_BASE`` bits 47:32 in bits 15:0, reset 0
0x0018     ``NUM_HEADS``   rw      bits 6:0, 0 means 64, reset 1
0x001C     ``DESC_COUNT``  ro      descriptors accepted since the core reset, wraps
0x0020     ``CPL_COUNT``   ro      completions taken by the completion slice since the core reset, wraps
0x1000     engine window   ro/rw   engine ``e``'s register ``r`` at ``0x1000 + 0x100 * e + r``,
                                   forwarded on the engine's register bus
=========  ==============  ======  ====================================================================

Bits outside the fields read 0 and ignore writes. A read of ``DESC_COUNT`` or ``CPL_COUNT`` returns the
count of the cycle before the ``csr_clk`` edge that raises ``csr_rvalid``, and each count follows its
event by one cycle.

Engine registers, at ``0x1000 + 0x100 * e + r``:

======  ===============  ======  ========================================================================
``r``   Name             Access  Function
======  ===============  ======  ========================================================================
0x00    ``STATUS``       ro      bits ``CONTEXTS-1:0`` context active, bit 8 sweep running
0x04    ``DESC_DONE``    rw      descriptors completed
0x08    ``BEATS_SENT``   rw      output beats passed to the transmit merger
0x0C    ``PTC_HITS``     rw      lookups that hit (replays not counted)
0x10    ``PTC_MISSES``   rw      misses taken by the walker, counting one answered by its replay
0x14    ``PAGE_FAULTS``  rw      tiles that faulted
0x18    ``READ_ERRORS``  rw      data beats returned with ``rresp`` other than OKAY
0x1C    ``CONTEXTS``     ro      the engine's ``CONTEXTS``
======  ===============  ======  ========================================================================

Counters are 32 bits and wrap. A write with any data and at least one strobe clears the counter. The
clear takes effect in the engine before the write's response. An event is counted two cycles after the
engine makes it, so a completion is counted in ``DESC_DONE`` at least two cycles before it shows on
``cpl_valid``, and a beat in ``BEATS_SENT`` at least one cycle before it shows on ``tx_valid``. An event
that meets the clear is counted after it, so the counter reads 1. Writes to ``STATUS`` and
``CONTEXTS`` are ignored, and offsets above 0x1C read 0.

Bit ``8 + e`` of the top's ``STATUS`` is 1 in every read whose address is taken after the acceptance of
a descriptor that engine ``e`` runs. It falls after the descriptor's last beat has been accepted, no
later than its ``cpl_valid``, unless the engine holds another descriptor. ``STATUS`` bit 0 is also 1
during the sweep that follows every core reset.

Register access rules:

* Bytes whose strobe is 0 keep their value. A write with no strobe set changes nothing and is
  answered OKAY, except in an engine window while the core domain is in reset, where it ends with
  SLVERR.
* Unmapped addresses read 0 and ignore writes, with OKAY.
* An engine-window access whose address is taken while ``rst_n`` is low ends with SLVERR and read
  data 0, except that one taken in the last four cycles of the reset may be served. One whose address
  is taken after ``rst_n`` is sampled high is served normally.
* An engine-window access whose response is not given by edge 2 of ``rst_n`` (edge 3 when the pin
  falls close to an edge) ends with SLVERR and read data 0.
* ``STATUS`` bit 0 reads 1 in every read whose address is taken after the ``INVALIDATE`` write's
  response, and falls when every engine has seen the pulse and finished its sweep. A ``STATUS`` read
  taken in the same cycle as the ``INVALIDATE`` write may read bit 0 as 0.

Collisions and order
--------------------

Where two requests can meet on one address or resource, the outcome is as follows.

=============================================  =======================================================
Case                                           Outcome
=============================================  =======================================================
Two contexts of one engine miss on one         The first walk reads the host line and fills the
page-table entry                               entry. The second replays, hits and is served without
                                               a host read. Both get the same frame.
Contexts of different engines miss on one      Each engine walks on its own. The order of the host
entry                                          reads is free.
``INVALIDATE`` against a lookup or walk        Every translation an engine made before it received
                                               the pulse and has not yet scheduled for a tile is
                                               dropped and made again after the sweep. A walk in
                                               flight fills nothing and is redone. A tile already
                                               scheduled keeps its frame, even when some of its
                                               bursts leave after the sweep.
``INVALIDATE`` during a sweep                  No second sweep. The running sweep leaves the cache
                                               empty, and ``STATUS`` bit 0 stays 1 until it ends.
Beats on one ID                                The fabric returns the beats of a burst in order.
                                               Reads on one ID follow the rule of the AXI4 read
                                               ports above.
Beats on different IDs                         Any interleaving and any order across IDs is accepted.
Completions of one engine                      In the order of their descriptors' last beats on its
                                               lane. Each follows the acceptance of its last beat.
                                               An empty descriptor's completion is free in order.
Completions across engines                     Order free.
Transmit lanes                                 A lane carries its engine's beats in stream order. A
                                               word carries any set of lanes, and the order between
                                               lanes is free.
Write of ``CTRL.ENABLE`` = 0 during traffic    Descriptors already accepted run to completion. No
                                               descriptor is accepted from the second core cycle after
                                               ``csr_bvalid`` of that write.
Write of ``PT_BASE`` or ``NUM_HEADS`` during   Each walk or burst uses either the old or the new
a transfer                                     value, in no defined order. Software changes them only
                                               while ``STATUS`` bits 15:8 are 0. The caches are not
                                               keyed by ``PT_BASE``, so after changing ``PT_BASE``,
                                               or after a lite reset while ``STATUS`` bits 15:8 were
                                               not 0, software writes ``INVALIDATE`` and waits for
                                               ``STATUS`` bit 0 to fall before setting
                                               ``CTRL.ENABLE``. Without it, keys cached from the old
                                               table keep its frames, and after a lite reset with
                                               transfers in flight the walks made with ``PT_BASE`` 0
                                               leave their entries in the cache for later
                                               descriptors.
Counter clear and event in one cycle           The counter reads 1 afterwards.
AXI4-Lite read and write in the same cycle     The write takes effect first, so the read returns the
                                               new value.
AW before W, or W before AW                    Both orders complete the same write.
Register access during a core reset            Local registers are served. Engine windows end with
                                               SLVERR and read data 0. An ``INVALIDATE`` write is
                                               answered OKAY and dropped, and the sweep after the
                                               reset clears the caches.
Lite reset during a transfer                   The transfer runs to completion, but walks and bursts
                                               issued after the lite reset use ``PT_BASE`` 0 and
                                               ``NUM_HEADS`` 1, and no descriptor is accepted until
                                               ``CTRL.ENABLE`` is written 1 again. Software then
                                               invalidates the caches as after a change of
                                               ``PT_BASE``.
=============================================  =======================================================

Resets at the ports
-------------------

Both reset pins are asynchronous. Each reaches its domain through a two-flop synchronizer, and it also
clears the handshake registers at the ports directly, so that a port stops at the first rising edge of
``clk`` at which its pin is sampled low. The table gives what every output shows from that edge, from
any start state, including the power-up state of the clock unit, whose registers have no reset. With
``test_mode`` low the pin holds the phase gates open and the internal scan enable low, so power-up
needs no settling edges. Edge 1 is the first rising edge of ``clk`` at which the pin is sampled low.

==========================================  ===============================================================
Outputs                                     From edge 1 of ``rst_n``
==========================================  ===============================================================
``axi0_arvalid``, ``axi1_arvalid``          0
``axi0_rready``, ``axi1_rready``            0
``desc_ready``, ``cpl_valid``               0
``tx_valid``, ``tx_lane_valid``             0
``axi*_arid``, ``axi*_araddr``,             may keep their values at edges 1 and 2, and are 0 from edge 3
``axi*_arlen``
``cpl_data``                                may keep its value at edges 1 and 2, and is 0 from edge 3
``tx_data``, ``tx_lane_last``,              0, since every lane's valid is 0
``tx_lane_addr``
==========================================  ===============================================================

==========================================  ===============================================================
Outputs                                     From edge 1 of ``lite_rst_n``
==========================================  ===============================================================
``csr_awready``, ``csr_wready``             0
``csr_arready``                             0
``csr_bvalid``, ``csr_rvalid``              0
``csr_bresp``, ``csr_rresp``                0 (OKAY)
``csr_rdata``                               0
``desc_ready``                              0 from edge 5, until ``CTRL.ENABLE`` is written 1
``csr_clk``                                 a pulse at every ``clk`` edge until the second edge after
                                            ``lite_rst_n`` is sampled high, or the third when the pin rises
                                            close to an edge, then at every second edge
==========================================  ===============================================================

The outputs shown as 0 stay 0 until the second edge after their pin is sampled high, or the third
when the pin rises close to an edge, and the data outputs stay 0 until their valid first rises after
release.

``scan_out`` does not depend on either reset. It is 0 while the ``scan_en`` pin is low. After release
``desc_ready`` stays 0 until the 256-cycle page-table sweep has ended and ``CTRL.ENABLE`` is 1. A lite
reset also returns the registers to their reset values, and core traffic already accepted goes on with
the effect on walks and bursts given in the table of collisions. The first access after a reset ends is
served normally.

In ``shift`` and ``capture`` both resets come from the pins without their synchronizers, so the
registers behind the ports take their reset values at the first phase 0 edge with the pin low.
