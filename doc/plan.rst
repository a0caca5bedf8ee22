KV-cache transfer engine array
==============================

The array moves the attention key-value cache of a sequence from the serving node's paged host memory
to a receiver whose pages differ in size and order. It is built in ASAP7 for 1.35 GHz at the slow
corner (SS, 0.63 V, 100 C) as eight identical engine partitions (``kv_engine``) around a top
(``kv_array``). Each engine translates logical KV blocks through its own page-table cache, reads the
source pages over the AXI4 read port of its row, stages the returned data in an in-order reorder
buffer, re-tiles it into the receiver's order and sends it out as 128-bit beats tagged with
destination addresses. The top accepts descriptors, serves the AXI4-Lite registers, arbitrates reads
onto two 512-bit AXI4 read ports, routes returns to the engines and merges the engines' beats into one
1024-bit transmit stream.

This document is the specification. The ports, registers and the outcome of every collision seen at
the ports are specified in the interface specification, and the integration notes give what the chip
must provide around the array. Formats that both documents need are defined here once.

Parameters
----------

=================  ========  ====================================================================
Name               Value     Meaning
=================  ========  ====================================================================
``CONTEXTS``       5         sequence contexts an engine, accepted 1 to 5, the sizing parameter
``RETURN_DEPTH``   8         beats of an engine's return FIFO, the router's credits an engine
``ROUTER_BUFFER``  12        beats of the return buffer of each read port's router, common to its engines
``AR_DEPTH``       2         read requests the top queues for each engine, the engine's AR credits
``TX_DEPTH``       8         beats the transmit merger queues for each lane, the engine's credits
``CPL_DEPTH``      2         completions the top queues for each engine, the engine's credits
``DATA_IDS``       14        data read IDs an engine (0 to 13), with ID 14 for page lists and 15 for walks
``SCAN_CHAINS``    20        scan chains an engine, 160 at the top
=================  ========  ====================================================================

``kv_array`` instantiates every engine with the default parameters. The requirements plan four
contexts. Five were chosen because the engine's synthesized size at five contexts (37,031 cells) is
nearest the planned 36,000 (see Area and cells).

Transfer
--------

A descriptor names a sequence, a range of layers, a range of heads, a range of token blocks and the
receiver's page list. Its fields are given in the interface specification. A tile is one layer, one
head and one token block. At the design point a token block is 16 tokens and a head vector is 128
elements of 16 bits, so a tile is 16 head vectors of 256 bytes, 4 KB in all.

The descriptor's tiles are sent in receiver order: layers outermost, then heads, then blocks. Layer
``i`` is ``(layer_first + i) mod 128``, head ``j`` is ``(head_first + j) mod 64`` and block ``b`` is
``(block_first + b) mod 4096``. The descriptor has ``T = layer_count * head_count * block_count``
tiles. A descriptor with ``T = 0`` is empty. It causes no reads and no beats, only a completion.
Within a tile the head vectors follow in token order, and each vector is sent element 0 first,
little-endian, so element ``k`` is bits ``16k+15:16k`` of the byte stream.

Host page table and source layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each (sequence, layer, block) has one 4 KB physical frame ``F`` of 36 bits. The frame holds its
16 tokens, each token holding the vectors of all ``NUM_HEADS`` heads::

    src(layer, head, block, token) = (F << 12) + (token * NUM_HEADS + head) * 256     (mod 2^48)

Every head vector is read as one INCR burst of four 64-byte beats (``araddr = src``, ``arlen = 3``).
``NUM_HEADS`` is a register (1 to 64, 0 meaning 64).

The page table is a flat array of 64-bit entries in host memory. The logical key is
``K = {seq[15:0], layer[6:0], block[11:0]}`` (35 bits), and its entry is at ``PT_BASE + 8K`` (mod 2^48).
``PT_BASE`` is 64-byte aligned. Bit 63 of an entry is the present bit and bits 35:0 hold the frame. The
other bits are ignored. A walk reads the 64-byte line that holds the entry (``araddr`` is the entry's
address with bits 5:0 cleared, ``arlen = 0``) and takes the entry at byte ``8 * K[2:0]``. An entry that
is not present, or a line returned with ``rresp`` other than OKAY, is a page fault.

Receiver stream and page placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tiles of a descriptor form one byte stream of ``T * 4096`` bytes. Stream byte ``s`` is placed at
position ``p = s + 2 * dst_offset``, where ``dst_offset`` (0 to 7) is the element offset of the first
element in its first 16-byte beat. For ``T > 0`` the descriptor yields
``NB = (T * 4096 + 2 * dst_offset + 15) / 16`` output beats, which is ``256 T``, plus one when
``dst_offset`` is not zero. Beat ``k`` carries positions ``16k`` to ``16k + 15``. Positions before
``2 * dst_offset`` and after the end of the stream are zero.

The receiver's pages are ``P = 512 << rx_page_code`` bytes (512 B to 64 KB). Entry ``i`` of the page
list is the 64-bit little-endian word at ``page_list_addr + 8i``, of which bits 47:4 are used. Beat
``k`` goes to page ``16k / P`` at offset ``16k mod P``, and its 44-bit transmit address is bits 47:4
of ``page_list[16k / P] + (16k mod P)``. Only beat ``NB - 1`` has the last flag. The descriptor needs
``NP = ceil((T * 4096 + 2 * dst_offset) / P)`` pages for ``T > 0``. The engine reads the list in 64-byte
lines of eight entries (``arlen = 0``), line ``m`` at ``page_list_addr + 64m`` (mod 2^48), each line
exactly once, in order, and only lines ``m < ceil(NP / 8)``.

A tile whose translation faults is not read. Its 256 beats carry zeros and keep their place in the
stream. A data beat returned with ``rresp`` other than OKAY is used as returned, and so is a page-list
line, and the completion reports a read error.

Completion
~~~~~~~~~~

A descriptor completes after its last beat has been accepted at the transmit port
(``tx_valid & tx_ready``). An empty descriptor completes without beats. The completion carries the
sequence, the descriptor's tag (its number in acceptance order since the core reset, modulo 256), the
engine that ran it and the error flags. The completions of one engine leave in the order of their
descriptors' last beats on its lane. Across engines the order is free.

Engine
------

======================  =====================  ==================================================
Unit                    Module                 Function
======================  =====================  ==================================================
Descriptor intake       ``kv_desc_intake``     takes a descriptor, allocates the lowest free
                                               context, computes ``T``, returns a credit for each
                                               free context
Context table           ``kv_context_table``   the contexts' descriptors, layer, head and block
                                               counters, and the translation of each context's
                                               next tile
Walk scheduler          ``kv_walk_sched``      picks a context whose next tile is translated, once
                                               a staging half is free, and starts its tile
Page-table cache        ``kv_ptc``             two ways of 256 sets in two SRAMs, lookup, replay,
                                               fill and the invalidate sweep
Page-table walker       ``kv_ptw``             serves misses one at a time: replay, host read,
                                               fill, delivery
Read issue              ``kv_read_issue``      gathers a tile as 16 bursts on data IDs, and sends
                                               walks and page-list reads ahead of data
Page-list fetch         ``kv_page_list``       keeps sixteen receiver page addresses a context
Return tracker          ``kv_return_tracker``  decodes each returned beat to its staging slot,
                                               return FIFO, staging writes, credits
Staging buffer          ``kv_staging``         four ``kv_sram_256x64``, 128 slots of 64 bytes
Drain, rotators         ``kv_drain``,          read staging in order, rotate 16-bit elements to
                        ``kv_rotator``         the receiver's offset
Output packer           ``kv_out_packer``      forms 128-bit beats with address and last flag
Completion, registers   ``kv_completion``,     completion records in lane order, the engine's
                        ``kv_engine_regs``     counters on the register bus
======================  =====================  ==================================================

Every engine input is registered at the engine's edge in the first cycle, and every engine output
comes from a register. Flow control between top and engine is by credit pulses, so no combinational
path crosses the boundary.

Engine ports
~~~~~~~~~~~~

====================  =====  ======  ==================================================================
Port                  Dir    Width   Function
====================  =====  ======  ==================================================================
``clk``               in     1       the engine's phase clock
``rst_n``             in     1       core reset from the top's hop, the pin itself in ``test_mode``
``desc_valid``        in     1       descriptor
``desc_data``         in     128     descriptor in the format of the descriptor port
``desc_tag``          in     8       the descriptor's tag
``desc_credit``       out    1       descriptor credit
``cpl_valid``         out    1       completion
``cpl_data``          out    32      completion in the format of the completion port, engine field 0
``cpl_credit``        in     1       completion credit
``ar_valid``          out    1       read request
``ar_id``             out    4       engine ID, 0 to 13 for data, 14 page list, 15 walk
``ar_addr``           out    48      byte address
``ar_len``            out    8       3 for data, 0 for page-table and page-list lines
``ar_credit``         in     1       read request credit
``r_valid``           in     1       returned beat
``r_id``              in     4       engine ID of the beat
``r_data``            in     512     data
``r_resp``            in     2       response
``r_last``            in     1       last beat of the burst
``r_credit``          out    1       return credit
``tx_valid``          out    1       output beat
``tx_data``           out    128     data
``tx_addr``           out    44      destination address bits 47:4
``tx_last``           out    1       the descriptor's last beat
``tx_credit``         in     1       transmit credit
``tx_done``           in     1       a last beat of the engine's lane was accepted at the pins
``reg_valid``         in     1       register access
``reg_write``         in     1       1 for a write
``reg_addr``          in     8       register offset ``r``
``reg_wdata``         in     32      write data
``reg_rvalid``        out    1       answer to the access
``reg_rdata``         out    32      read data, 0 for a write
``reg_pt_base``       in     42      ``PT_BASE`` bits 47:6
``reg_num_heads``     in     7       ``NUM_HEADS``
``reg_invalidate``    in     1       invalidate
``reg_busy``          out    1       sweep running
``test_mode``         in     1       the clock unit's registered ``test_mode``
``scan_en``           in     1       the clock unit's internal scan enable
``scan_in``           in     20      chain inputs
``scan_out``          out    20      chain outputs
====================  =====  ======  ==================================================================

Every credit, descriptor, beat, completion, ``tx_done`` and register access is a one-cycle pulse. The
engine starts with ``AR_DEPTH``, ``TX_DEPTH`` and ``CPL_DEPTH`` credits, returns one descriptor credit a
context after its sweep and one for every context that frees later. It returns one ``r_credit`` for
every beat, a data beat's when the beat leaves the return FIFO and a walk or page-list beat's at once,
and answers every register access, a write too, with one ``reg_rvalid`` pulse.

Contexts
~~~~~~~~

A context is free, or runs one descriptor. While it runs, it is in one of three translation states
for its next tile: lookup (it wants a translation), wait (its request is in the cache or the walker)
and ready (it holds the frame, or a fault, of its next tile). The walk scheduler takes only ready
contexts, round robin, and only when one of the two staging halves is free. Taking a tile moves the
counters to the next tile, and the context looks that one up while the tile is read. A walk therefore
never holds staging space, and a miss delays only its own context. Once its last tile is taken the
context drains, and it is free again when its completion is sent.

Page-table cache entry and set index
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Way ``w`` is SRAM ``w``. A set is one 64-bit word in each SRAM.

=========  ======  ==================================================
Bits       Field   Meaning
=========  ======  ==================================================
63         valid   the entry holds a present host entry
62:36      tag     ``{seq[15:0], layer[6:0], block[11:8]}``
35:0       frame   physical frame
=========  ======  ==================================================

The set index is ``block[7:0] XOR {1'b0, layer[6:0]}``, so consecutive blocks of one layer fill
consecutive sets and the layers of one block spread over the sets. Only present entries are cached,
and a fault is never cached. The SRAM read data is undefined when the macro is not enabled, so no
logic depends on it holding.

Lookup pipeline
~~~~~~~~~~~~~~~

The two SRAMs share one port sequence with four requesters in fixed priority: the sweep, a fill, the
walker's replay and a context's lookup. The context table keeps one lookup request register, loaded
with the lowest context in the lookup state whenever the register is empty or its request is taken.

=====  ===========================================================================================
Cycle  Lookup of one context
=====  ===========================================================================================
L0     The request register is taken (nothing of higher priority). The set index goes into the
       SRAM address register, with the tag, the context and the replay flag beside it.
L1     Both SRAMs are enabled and read at the end of the cycle.
L2     Read data of both ways (about 240 ps after the edge), compare of valid and the 27-bit tag in
       each way, way select of the frame. Result, hit and both valid bits go into the result
       register. Nothing else is added to this cycle.
L3     The result reaches the context table and the walker. A hit makes the context ready with the
       frame. A miss queues the context for the walker. A replay result goes to the walker only.
=====  ===========================================================================================

A lookup may take the port every cycle, so the cache translates one context a cycle. There is no
bypass between a fill and a lookup. A lookup that reads a set in the cycle before a fill of the same
key misses and queues for the walker, whose replay then hits.

Walk, replay and fill
~~~~~~~~~~~~~~~~~~~~~

The walker serves one miss at a time, taking queued contexts round robin. For each miss it:

1. Replays the lookup for the context's key through the pipeline above. A hit (another walk has
   filled the key) is delivered to the context, and no host read or fill follows. This is what keeps
   one key out of both ways when two contexts miss on the same entry.
2. Otherwise reads the host's page-table line on ID 15 (the read issue serves the walker first), and
   takes the entry from the returned beat.
3. Delivers a fault when the entry is absent or the beat had an error response.
4. Otherwise fills the entry and delivers the frame. The victim is way 0 if it was invalid at the
   replay, else way 1 if invalid, else the engine's victim bit, which toggles on every fill of a full
   set. The valid bits from the replay are still correct at the fill, because outside the sweep only
   the walker writes the cache. The victim bit is 0 after a core reset, and a sweep leaves it
   unchanged.

Invalidate sweep
~~~~~~~~~~~~~~~~

A sweep writes zero to set 0 to 255 of both ways, one set a cycle, 256 cycles. It runs after every
core reset and after every ``INVALIDATE`` write, which reaches the engine as a one-cycle pulse. While
the sweep runs the cache serves no lookup, replay or fill, so an invalidate that arrives during a
sweep needs no second sweep and is ignored. In the cycle the sweep starts:

* every context that holds a translation goes back to lookup, and the walk scheduler takes no tile
  in that cycle,
* every context still owed a translation (in the wait state) is marked, and drops that translation
  when it arrives and looks up again,
* a walk in progress becomes stale. A stale walk fills nothing and delivers nothing of the host entry
  it read. If its read was granted, the walker takes and drops the beat. It then replays after the
  sweep and carries on as a new walk for the same context. The one exception is a walk whose beat
  arrives in the cycle the sweep starts or in the cycle before. It may still deliver a fault and
  end, and the context, marked as above, drops the fault and looks up again, which starts a new walk.

A tile that the walk scheduler has already taken keeps its frame, even when some of its bursts leave
after the sweep. Software that retires a host page therefore writes ``INVALIDATE``, waits for
``STATUS`` bit 0 to fall and for the descriptors that used the page to complete.

Return path
~~~~~~~~~~~

A row's read port delivers at most one 64-byte beat a cycle for four engines. An engine absorbs one
beat every two cycles while its drain waits and one beat every four cycles while its drain reads at
full rate, so beats for one engine arrive in clusters that it cannot take at once. The ID router
therefore parks every beat in one buffer of ``ROUTER_BUFFER`` slots for the row and keeps a queue of
slot numbers for each engine. Each cycle it sends at most one parked beat toward the engines, chosen
round robin among the engines that have a queued data beat and a credit (or a credit arriving in that
cycle). Walk and page-list beats (IDs 15 and 14) take no FIFO entry in the engine, so they wait in one
queue of their own for the row, which is served ahead of data and without a credit check. The engine
returns their credit as soon as they arrive, so an engine's credit count may run below zero for a few
cycles. ``rready`` is high only while the buffer has room for the beat that may already be in the edge
register and for the next one, so a beat for an engine without credit does not stop the others.

The beat leaves the router through one of two bus registers, each behind its own clock gate. The near
bus register drives columns 0 and 1 of the row (``u_engine_0``, ``u_engine_1``, ``u_engine_4``,
``u_engine_5``). A beat for columns 2 and 3 first takes a hop register beside the slot store and then
the far bus register over those columns, so it reaches its engine one cycle later than a beat for the
near columns. Each engine has its own valid register, set in the cycle its bus register is loaded.
Each slot's bank of the store has its own clock gate, enabled whenever the slot is the lowest free one,
whether or not a beat stands in the edge register: a free slot holds nothing until a beat is written into
it, so the edge register's valid bit, at the west edge, stays off the path to the gates' enables. The slot
select is registered in four copies, each driving the read mux of a quarter of the stored beat's bits.

=====  ====================================================================================
Cycle  Top, one read port
=====  ====================================================================================
R0     ``rvalid`` and ``rready`` are both high, and the beat is loaded into the edge register at
       the west edge.
R1     The beat is in the edge register. At the end of the cycle it is written into the lowest
       free buffer slot, and the slot number joins its engine's queue or the row's queue for walk
       and page-list beats.
R2     Pick of the oldest walk or page-list beat, else round robin among engines with a queued data
       beat and a credit, which takes the credit. The pick and its slot are registered.
R3     The picked slot is read through a decoded select into the near bus register, with the
       engine's valid register, or into the far hop register.
R4     The near bus register drives the beat into the engine's boundary register. A far beat moves
       from the hop register into the far bus register, and its engine's valid register is set.
R5     The far bus register drives the beat into the engine's boundary register.
=====  ====================================================================================

=====  ====================================================================================
Cycle  Engine
=====  ====================================================================================
E0     The beat is in the boundary register. The tracker decodes its ID. A data beat's staging
       slot is the ID's base slot plus the ID's beat count, and the beat and its slot enter the
       return FIFO of ``RETURN_DEPTH`` entries at the end of the cycle. The last beat of a burst
       releases its ID. A walk beat goes to the walker and a page-list beat to the page-list fetch
       in this cycle, and their credits are queued at once.
E1     The beat is at the head of the FIFO. Its first 256-bit half is loaded into the staging write
       register, which takes a half in any cycle in which it is empty or its write is applied.
E2     The first half is written to the slot's first row, unless the drain reads staging in this
       cycle, in which case the write register holds it for one more cycle. In the cycle the first
       half is written, the second half is loaded and the FIFO entry leaves. Its credit pulse
       follows in the next cycle, or later when several credits fall together.
E3     The second half is written in the same way, and the slot is complete.
=====  ====================================================================================

Drain reads fall only in even cycles, so a write waits at most one cycle for each of them. A data
beat that finds the FIFO empty has its second half written within six cycles of the boundary
register, at the earliest in E3. An assertion in ``kv_return_tracker`` checks this bound in every
bench run. A beat behind others in the FIFO has no such bound.

The slot is decoded before the FIFO, not after it, because the ID is released when its last beat
enters the FIFO and can be reissued at once. The return tracker model found the failure of the other
order (see Model results).

Staging reorder buffer
~~~~~~~~~~~~~~~~~~~~~~

Staging is four ``kv_sram_256x64`` used as one buffer of 128 slots of 64 bytes. Slot ``n`` is rows
``2n`` and ``2n + 1``, and a row is the word at that address in all four SRAMs (``{sram3, sram2,
sram1, sram0}``). Staging is allocated in halves of 64 slots, in order, one tile a half. Burst ``t``
of a tile (token ``t``) takes slots ``half * 64 + 4t`` to ``+ 3``. The drain reads one row only in
even engine cycles (a cycle parity register in ``kv_engine`` sets them), and the tracker writes one
row in any cycle without a read. A read and a write therefore never meet on an SRAM. At one output
beat a cycle the drain reads in every even cycle and the tracker writes in every odd one, which is
exactly the bandwidth needed. Because reads were issued in the receiver's order, the drain reads in
order as soon as the slot at its head is complete, and a tile never has to be whole before it drains.
Each engine keeps up to 14 data bursts (3.5 KB) in flight, which at 16 bytes a cycle covers a read
latency of up to 224 cycles.

Drain, rotators and packer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain decides in each odd cycle whether to read the next row, from a slot-complete flag it looked
up in the cycle before, and reads the row in the following even cycle. A row read in even cycle ``c``
reaches the packer's queue at the end of cycle ``c + 2``. The drain reads a row only when the packer's
queue of eight beats has room for both of its beats, keeping one entry back for the final partial
beat, so with data present and transmit credits free the output runs at one beat a cycle. The two
rotators turn the row's 16-bit elements by the context's element offset and merge them with a carry
register, so that any ``dst_offset`` gives full beats without a bubble. The last row of a descriptor
with a non-zero offset leaves one partial beat, sent a cycle later. A zero tile takes zeros without
reading staging.

The packer attaches each beat's 44-bit address from the context's current page and the last flag,
and sends one beat a cycle with a transmit credit (``TX_DEPTH`` credits to start). A page address is
taken from the context's ring of sixteen as soon as the context has none and at each page crossing,
so a crossing adds no bubble when the next address is already in the ring. Otherwise the packer holds
the beat until the context's next page address arrives. A page-list line that returns later than the
data therefore delays the stream but is legal, since reads on different IDs may return in any order
and no latency is given for page-list lines. An assertion in ``kv_out_packer`` checks that a beat
leaves only within its context's current page, with the page valid and beats left in it. The
page-list fetch requests a line for a context when the addresses in its ring and in its lines in
flight leave at least eight slots free, so each context has at most two lines in flight. Contexts are
served lowest first, one request at a time.

Completion order
~~~~~~~~~~~~~~~~

An engine's completion records follow its descriptors' last beats. A completion is sent to the top
only after the transmit slice has returned ``tx_done`` for that last beat, which it does in the cycle
after the beat with its last flag set was accepted at ``tx_valid & tx_ready``. A completion therefore
never overtakes its descriptor's beats.

Top
---

======================  ===================  =====================================================
Unit                    Module               Function
======================  ===================  =====================================================
Register interface      ``kv_csr``           AXI4-Lite slave on ``clk_lite``, configuration,
                                             status, invalidate, engine register bus
Descriptor dispatch     ``kv_dispatch``      accepts a descriptor when an engine has a credit and
                                             ``CTRL.ENABLE`` is 1, picks engines round robin, tags,
                                             merges completions
Read arbiter            ``kv_read_arb``      one a port, a queue of ``AR_DEPTH`` requests an
                                             engine, a list of page-list reads an engine,
                                             round robin over its row, skid register and
                                             request register
Port slice              ``kv_port_slice``    two-entry slice at the read request pins of each
                                             port (``u_ar_slice0``, ``u_ar_slice1``) and at the
                                             completion pins (``u_cpl_slice``)
ID router               ``kv_id_router``     one a port, row return buffer, per-engine slot
                                             queues and credits, near and far bus registers
Transmit merger         ``kv_tx_merger``     a queue of ``TX_DEPTH`` beats a lane, the word of
                                             every lane queue head, credits
Transmit slice          ``kv_tx_slice``      ``u_tx_slice``, two-entry slice of the transmit port,
                                             ``tx_done``
Clock unit              ``kv_clock_unit``    ``clk_lite`` divider, four phase gates, capture
                                             sequencer
Reset synchronizers     ``kv_reset_sync``    core and lite resets, engine reset hops
Spine hops              ``kv_pipe``          one register stage beside each engine column
======================  ===================  =====================================================

The AXI ID of a read is ``{engine index within the row, engine ID}``. Engines 0 to 3 use port 0 and
engines 4 to 7 port 1. Lane ``e`` of the transmit word belongs to engine ``e``.

Dispatch holds an accepted descriptor for one cycle, sends it to the engine picked round robin among
those with a descriptor credit, and counts the tag. ``desc_ready`` is computed from the registered
credit counts alone (a credit arriving, two or more credits held, or one credit and no descriptor
held), so only the acceptance term depends on ``desc_valid``. It is low in the cycle after every
acceptance.

The read arbiter sends a request whenever its skid register is empty, and returns the engine's AR
credit in the cycle after the request leaves the engine's queue. The request goes straight into the request register
when the port slice can take it, and otherwise waits in the skid register and goes out next. The
queue counts, credits and round-robin pointer therefore do not depend on the slice's ready.

An engine reuses a data ID only after its return tracker has taken the last beat, and the walker
serves one miss at a time on ID 15, so these IDs carry one read at a time by construction. The
page-list fetch keeps up to two lines a context in flight on ID 14, which all contexts of an engine
share, ten lines at five contexts. The interface allows more than one open read on this ID alone, and
the fabric returns its lines in the order it accepted them.

A page-list request that reaches the head of the engine's queue moves at once, with its AR credit, to a
list of ``LIST_DEPTH`` line addresses of its own (eight). The list's head takes part in the round robin
whenever the list holds a line, and goes ahead of the data request at the queue head when both can go.
Only a page-list request that finds the list full waits at the queue head. The depth of eight was set
for an earlier hold that let each engine keep one page-list read open at a time, and is kept (Design
review, B10 and B11).

The transmit merger offers a word made of the head of every lane queue that holds a beat, with zeros
in the other lanes, and pops every such lane when the transmit slice takes the word. A lane's credit
returns in the cycle after its beat is popped.

Port slices
~~~~~~~~~~~

Each AXI4 read port, the completion port and the transmit port end in a two-entry slice, a separate
module instance. The floorplan keeps ``u_ar_slice0``, ``u_ar_slice1`` and ``u_cpl_slice`` in boxes beside
their pins on the west edge. ``u_tx_slice`` is placed freely and stands about 120 um from the transmit
pins on average: in a box at the east edge its own wires took the horizontal tracks that the 1,392 pin
wires leave, and the placement's route estimate overflowed by 16,430 tracks at a box of 25 um, 20,158
at 40 um and 13,037 at 80 um, against 195 with the slice free (run H8). A slice has an output register, which drives
the pins, and a skid register. Its ready toward the arbiter or merger is the inverted skid valid, so
that signal is a register. A word offered while the skid register is free is loaded into it, and into
the output register as well when the output is free or is being taken. The skid entry becomes valid
only when the output stalls, and it moves to the output register at the next edge with the port ready.
The port's ready input therefore reaches only the slice's valid flops and the load enable of the output
register. The choice between the skid entry and the offered word depends on the skid valid alone, and one
word a cycle passes while ready stays high. The gates of both registers follow the
offered word and the slice's own state. A ready input never drives a gate's enable, because a gate's
clock pin sees the edge up to 170 ps before the registers behind it, which took such a path from
``tx_ready`` 400 ps past the period after the clock tree.

The transmit slice's word has no reset. Each lane's data, address and last flag leave it through an
AND with the lane's valid, so a lane without a beat shows zeros from the first edge of a reset, and the
reset pin reaches only the slice's valid flops. The transmit slice also holds ``tx_done``. A lane's done bit is set in the cycle after a word with that
lane's last flag is taken at the pins, so a completion still follows the acceptance of its last beat.
On the return side ``rready`` already leaves a register and every beat is taken into the router's edge
register, so the R channel has no slice.

===================  ===================  =========================================================
Slice                Flops                Latency
===================  ===================  =========================================================
``u_ar_slice0``,     126 each             one cycle more from the arbiter to ``arvalid``
``u_ar_slice1``
``u_cpl_slice``      66                   one cycle more from dispatch to ``cpl_valid``
``u_tx_slice``       2,794                none, it replaces the merger's output word (1,401 flops)
===================  ===================  =========================================================

With the eight page-list lists (346 flops each) and the read routers' four copies of the slot select
(Return path), the top holds 40,271 scan flops in run H16. The 160
chains take them as top segments of 251 or 252 flops beside the engines' 746 or 747, so a chain holds at
most 999 flops. A register at the
merger's output ahead of the transmit slice was tried, since the lane queues' select reaches the
slice's east-edge registers through 180 um of wire (86 ps short at placement), but its 1,401 flops
took the chains to 1,009. The descriptor port has no slice: ``desc_ready`` leaves a register and ``desc_valid`` reaches one clock gate's enable and three
flops. ``cpl_ready`` had reached the completion output register, queue counts and pointers of dispatch,
about 60 flops, which missed by 59 ps at placement once the read slices stood at the west pins, so the
completion port has a slice too. ``CPL_COUNT`` counts a completion when the slice takes it. With
``cpl_ready`` low the top holds 19 completions (two an engine, one in dispatch and two in the slice)
and the engines' 40 contexts hold theirs, so up to 59 descriptors are open at the pins.

Every signal between the top and an engine passes one hop register beside the engine's column, so
the top's half of each boundary path is a short wire. The wide downward signals (descriptor data,
register bus, ``PT_BASE``, ``NUM_HEADS``) share one hop between the two engines of a column. The
engine reset takes the same hop depth as every other engine-facing signal. The row's return bus has
no column hop. Its near bus register reaches the first two columns, and the far beats take one hop
register on the way to the far bus register.

Clocks and modes
----------------

``clk`` (740.7 ps) enters on the west edge and drives the clock unit at the centre of the spine. The
unit gates four phase clocks from it with ``kv_clock_gate``. Phase 0 clocks the top and engines 0 and
6, phase 1 engines 1 and 7, phase 2 engines 2 and 4, and phase 3 engines 3 and 5, so the two engines of
a phase sit two columns apart in opposite rows. ``clk_lite`` is a further gate behind phase 0, open on
alternate cycles, and leaves the west edge as ``csr_clk`` without a register in its path. Paths
between ``clk`` and ``clk_lite`` are synchronous single-cycle paths. Every core pulse into the lite
domain is held until a ``clk_lite`` edge has taken it.

=============  =============  ===========  ==============================================================
Mode           ``test_mode``  ``scan_en``  Clocks
=============  =============  ===========  ==============================================================
``func``       0              0            phase gates open, ``clk_lite`` every second cycle
``shift``      1              1            phase ``k`` passes one pulse in 14 cycles (96.4 MHz), three
                                           cycles after phase ``k - 1``, lite gate open
``capture``    1              0            two pulses on every phase, then closed (capture sequencer),
                                           ``clk_lite`` passes one of the two
=============  =============  ===========  ==============================================================

The phase gates stay open in ``func``, because the top and every engine's boundary registers and
credit counters must see every edge. Activity gating is done inside the units, each large register
bank behind its own ``kv_clock_gate`` with ``scan_en`` on its test enable.

Capture sequencer
~~~~~~~~~~~~~~~~~

``test_mode`` is registered in the clock unit, and the internal scan enable that reaches every flop
follows the sequencer, not the pin. ``scan_en`` reaches the sequencer through a two-flop ``kv_sync``,
so every sequencer register acts on one value of it, although their clocks stand apart. With
``test_mode`` high the sequencer runs:

1. Hold: every phase gate closed until the synchronized ``scan_en`` is 1.
2. Settle: 8 cycles with the gates closed and the scan enable asserted. The first phase 0 pulse
   therefore comes at the 11th ``clk`` edge after the edge that first samples ``scan_en`` high.
3. Shift: 14-cycle periods, phase ``k`` passing the edge that ends count ``3k``. A pass ends with the
   period in which the edge that ends count 11 samples ``scan_en`` low. A fall first sampled at the end
   of count 12 or 13 shifts one more whole period.
4. Settle: 8 cycles with the gates closed and the scan enable deasserted.
5. Capture: every phase gate open for exactly two cycles, so every flop takes exactly two at-speed
   edges.
6. Back to hold. Shifting restarts at count 0 as in steps 1 and 2.

The registers of the clock unit are the only ones out of scan, because the shift clocks come from them:
the registered ``test_mode``, the ``scan_en`` synchronizer, the sequencer's state and counter, the phase
enables, the internal scan enable and the divider. They have no reset. With ``test_mode`` low they are
forced to the functional values (phase gates open, scan enable low) at every edge, and the divider is
held open by the lite reset. Because they start in any state and take two edges to settle, the
``test_mode`` pin also opens the phase gates and blocks the internal scan enable directly, and the
``lite_rst_n`` pin opens the lite gate directly. ``test_mode`` is constant within a mode, so its paths
are not timed, and the path from ``lite_rst_n`` is timed within one cycle like every path from a reset
pin.

Scan architecture
~~~~~~~~~~~~~~~~~

Each engine has ``SCAN_CHAINS`` chains, declared as ports, and the top's own flops are cut into as
many short segments as there are engine chains, 160 in all. Top chain ``c`` (engine ``e = c / 20``)
runs in this order:

1. ``scan_in[c]`` at the west edge,
2. engine ``e``'s chain ``c mod 20``, on that engine's phase,
3. a lockup latch (DLLx1) where the phase changes, open while its launching clock is low,
4. top segment ``c`` on phase 0,
5. ``scan_out[c]`` at the west edge.

A chain never passes from an earlier phase to a later one, because the later flop would take the bit
that the earlier one had just taken in the same period. From phase ``k`` to phase 0 the data has
``14 - 3k`` core cycles of setup and ``3k`` cycles of hold margin. ``scan_in[c]`` is timed against
engine ``e``'s phase and every ``scan_out`` against phase 0. ``scan_out`` is low while the ``scan_en``
pin is low. ASAP7's scan flop has only an inverted output, so a chain of odd length inverts.

=====  ==================  ==================================================
Phase  Logic               Chains (``scan_in`` index)
=====  ==================  ==================================================
0      top, engines 0, 6   0-19, 120-139, and the top segment of every chain
1      engines 1, 7        20-39, 140-159
2      engines 2, 4        40-59, 80-99
3      engines 3, 5        60-79, 100-119
=====  ==================  ==================================================

Chains hold at most 1,000 flops and are balanced within 5%. The plan's estimate of 100,000 flops gave 13
chains an engine (104 in all), which the measured counts rule out. At five contexts the engine has
14,943 registers (First synthesis and engine sizing), so 13 chains would hold 1,150 flops each. The
engine has 20 chains, stitched at placement to 746 or 747 flops each in run H15. The top had 34,695
registers in its first synthesis (Runs), and the port slices and the read arbiters' page-list lists
bring it to 40,271 scan flops in run H16 (Port slices), 251 or 252 for each of the 160 top segments.
The top's segments are stitched at placement and dealt out again by clock leaf after the clock tree, and
the 160 chains hold 997 to 999 flops. The chain and phase map gives every chain's length, phase and inversion, and
the shift simulation (``make shift_sim``) flushes every whole chain on the routed netlists of both
levels.

Resets
------

Each clock domain has its own reset. ``rst_n`` resets the core domain and ``lite_rst_n`` the lite
domain. Both pins are asynchronous and pass a two-flop ``kv_sync`` on phase 0 of ``clk``. Every
register resets synchronously, because ASAP7's scan flops have no asynchronous reset. In
``test_mode`` both resets bypass the synchronizers and the hops and come from the pins.

``rst_n`` alone resets every core register of the top and of every engine: dispatch, arbiters,
routers, merger, hops' valid bits, credit counters, the engine pipelines and the core half of the
register bus. The lite registers keep their values, so ``CTRL``, ``PT_BASE`` and ``NUM_HEADS`` survive.
The core reset reaches each engine one hop later than the top, and the engine registers it once more
at its edge. After release each engine sweeps its page-table cache (256 cycles) and then returns one
descriptor credit a context, so ``desc_ready`` rises no earlier than the end of the sweep and only
while ``CTRL.ENABLE`` is 1. A core reset during a sweep restarts the sweep from set 0 after release.
The descriptor tag and the counters restart at zero.

``lite_rst_n`` alone resets the AXI4-Lite interface and the lite registers to their reset values. It
also resets the divider, whose gate is held open while the lite reset is asserted, so every lite
register sees its reset on ``clk`` edges. After release ``clk_lite`` returns to every second cycle. The
core registers keep their values, but the configuration they read does not: ``CTRL.ENABLE`` falls to
0, so ``desc_ready`` falls and stays low until software sets it again, and ``PT_BASE`` and
``NUM_HEADS`` return to 0 and 1. Descriptors already accepted run to completion, but every walk and
burst issued after the lite reset uses the reset values. Software must therefore apply the lite reset
alone only while ``STATUS`` bits 15:8 are 0, or write the same configuration back before any engine
samples it, which the array does not guarantee. The testbench applies the lite reset in mid-traffic
only with the configuration at its reset values.

While a domain is in reset no port behind it accepts a transfer. The AXI4-Lite port stays up during
a core reset: local registers are served, engine windows end with SLVERR, and an ``INVALIDATE``
written then is answered OKAY but has no effect, since the sweep that follows the core reset clears
the caches anyway.

===================  ====================================================================================
Reset                Port behaviour while asserted
===================  ====================================================================================
core                 ``desc_ready``, ``cpl_valid``, ``axi*_arvalid``, ``axi*_rready``, ``tx_valid`` and
                     ``tx_lane_valid`` are 0, an access to an engine register window ends with SLVERR and
                     read data 0
lite                 ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid`` and ``csr_rvalid`` are 0
===================  ====================================================================================

Each pin clears these handshake registers directly as well as through its synchronizer
(``core_port_clear`` and ``lite_port_clear`` in ``kv_array``), so they are 0 from the first edge of
``clk`` at which the pin is sampled low, two edges before the rest of the domain. The pins are timed to
those registers within one cycle like every other path from a reset pin. The interface specification
gives every output from that edge.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least 16 ``clk`` cycles. The length covers the following, with the
worst case of each:

===============================================  =======  ==============================================
Step                                             Cycles   Note
===============================================  =======  ==============================================
pin to synchronizer output                       3        two flops, one more for an edge near the
                                                          setup window
spine hop to the engine                          1        same depth as every engine-facing signal
engine reset register                            1
first edge with every register in reset          1        synchronous reset clears each pipeline, credit
                                                          counter and handshake register at one edge
lite registers                                   1        the lite gate is open during the lite reset
===============================================  =======  ==============================================

The deepest register therefore sees its reset no later than 6 cycles after the pin falls, and 16 cycles
hold every register of both domains in reset for at least 10 edges. A credit pulse or a register-bus
pulse in a hop at the moment the reset starts is cleared with the hop's valid bit, and both sides of
every credit loop restart from their initial counts. On release the top leaves reset two cycles before
the engines. An engine takes its inputs from the second edge at which its ``rst_n`` is sampled high, and
the top sends nothing earlier, since a request sent in the top's first cycle after release crosses the
same hop as the reset and reaches the engine's edge registers at that edge. A request sampled at the
first such edge would be dropped. The page-table sweep does not have to fit into the reset, because it
starts after release and holds the descriptor credits at zero until it ends.

The first reset after power-up takes the same number of edges, because with ``test_mode`` low the phase
gates are open from the first edge of ``clk`` whatever state the clock unit's registers start in.

The core reset does not cancel reads that have left the array. The integration notes require the read
fabric to discard every outstanding read of the array before ``rst_n`` is released.

Floorplan
---------

Engine
~~~~~~

The plan sized the engine at about 36,000 cells, 11,000 of them scan flops, and six SRAMs (two for the
page-table cache and four for staging), which at 60% starting utilization gave about 190 um by 95 um.
The measured engine at five contexts has 37,031 cells and 14,943 registers after synthesis. Its cells
take 6,702 um2 and its SRAMs 4,213 um2, so at 60% it needs 18,191 um2 of core. As a 2:1 rectangle
with a 1.08 um margin, snapped to the rows and sites, the die is 193.968 um by 96.93 um (Engine
placement and clock tree). The outline is frozen with the RTL, so later RTL repairs fill the same core
(60.1% at run H15), and the top's floorplan, pins and grid stay as they are.

=================================  ===================================================================
Item                               Placement
=================================  ===================================================================
Outline                            2:1, 193.968 x 96.93 um, 60% starting utilization
SRAMs                              six in one row along the outer long edge (south in R0)
Pins                               every signal and scan pin on the spine-facing long edge (north in
                                   R0), on M5
Routing                            M1 to M6, supply pins on the M6 straps (0.416 um every 2.7 um
                                   over the logic, one pair of each net per M5 strap pitch)
Reserved band                      a third of the M6 tracks, one band about 32 um high over the SRAM
                                   row, free of engine wires and straps, shown free in the abstract
Supply beside the band             an M6 strap pair along the outer edge beyond the band, and M5 over
                                   the band at twice the density of the rest, so the SRAMs under the
                                   band are fed from both sides
=================================  ===================================================================

The band is the engine's contribution to the top's routing. Its height is a third of the 96.93 um
edge, rounded to 32 um, and at the M6 pitch of 64 nm it holds 500 tracks.

Die
~~~

The die is 822.096 um by 301.86 um: two rows of four engines, channels of 9.936 um between engines
(under 12 um), a spine 108 um high between the rows (400 rows), and 8.2 um at the west and east edges.
These are the figures of the current floorplan, built from the engine's abstract. The plan's 810 um by
270 um assumed a 190 um by 95 um engine and a 70 um spine. The lower row is placed R0 with its pins
facing north, the upper row MX, so both rows face the spine. Engines ``u_engine_0`` to ``u_engine_3`` are
the lower row and ``u_engine_4`` to ``u_engine_7`` the upper row, west to east. The read ports,
descriptor, completion, AXI4-Lite, clock, reset and test pins are on the west edge, the transmit stream
on the east edge. The clock unit sits at the centre of the spine. The read request slices
``u_ar_slice0`` and ``u_ar_slice1`` and the completion slice ``u_cpl_slice`` are placed beside their
pins on the west edge, so that a ready input and the outputs see only a short wire. Each return
router's edge register is placed beside its row's read data pins in a box 23 um deep, so that the read
data inputs reach it through an input buffer and the hold padding alone. The edge valid flop is left
free, because it drives the slots' gate enables along the row. The transmit slice is placed freely
(Port slices). Repeaters and hop registers stand in the channels and the spine,
never over an engine. The top routes signals to M7 and supply to M9.

Every port pin stands in the spine's stretch of its edge, on every second M4 and M6 track and clear of
the M6 straps, which gives 1,968 slots an edge. The west edge uses 1,778 of them and the east edge
1,394. Each row's own ports start from its side of the spine (scan ports outermost, then the read
port's data and request channel), and the shared ports take the middle. Pins beside an engine, in the
band that it leaves free on M6, would send their wires through the 8.2 um strip between the outer
engine and the die's edge, and at 243 pins a row that strip overflowed its vertical tracks. The M5
strap pairs keep 2 um from both edges, since a pair over the 0.5 um pin stubs leaves their vias no room.

The top's cells are placed at a target density of 0.30 with two sites of padding on each side, which
spreads the spine's logic to about a third of its area. At 0.6 the router's store, the merger and the
edge registers packed to 60-85% with the buses running over them, and the detailed route did not
converge. The spine height is set from the first global route. At 81 um (300 rows) the detailed route of
the top left over 200,000 shorts, and 14% of the die was above what detailed routing can fill. At 108 um
that share fell to 7.5% at placement, so the floorplan uses 108 um, against the plan's 70 um.

Power grid
~~~~~~~~~~

Bumps stand on a 50 um grid over the whole outline, VDD and VSS alternating, 102 sites (17 columns of
6), 51 of each net. Each feeds the M9 straps under it. The top's grid is M7, M8 and M9, joined to the
engines' M6 straps and to the spine's M5 and M6. The spine's M5 pairs stand every 5.4 um, and every
2.7 um in its west strip, up to 33 um from the west edge, where the read ports' slices and the return
routers' edge registers draw about three times the spine's mean power. No cell stands in the spine west
of the first M5 pair (2.6 um from the edge), where the rails alone would feed it. The edge column west of
engines 0 and 4, which takes the west pins' overflow of input buffers and registers, gets a second M5 pair
2.7 um east of its own over its full height, and its M6 stubs are drawn on to that pair. All three are
drawn once the cells are placed, so that the placement ahead of them is unchanged (runs H14 and H16, Top
sign-off runs).

Clock insertion
~~~~~~~~~~~~~~~

``clk`` is balanced from the west-edge pin to every register of the top and every engine's clock pin,
through the phase gates. The port registers at both edges are balanced with each other within the
sign-off window, so an early branch toward the west edge would break that balance. Port budgets count
from the mean clock arrival at the top's registers. The insertion delay of that point, 725.3 ps at SS and
435.7 ps at FF on run H16, is stated for the chip's clock tree in the integration notes.

The phase gates stand near the root, several hundred picoseconds ahead of the registers, and their
enables come from the clock unit's ``phase_open`` registers. These registers drive nothing else, so they
take their clock from further up their own branch, about 120 ps ahead of the others, and the path into a
gate's enable has most of a cycle.

Budgets
-------

Timing
~~~~~~

The core period is 740.7 ps with 22 ps of setup and 8 ps of hold uncertainty, 5% derate on cells,
and a further 10% on the SRAMs, whose model is typical only. A top port's budget is its external
input or output delay, and the remainder is the top's path between the pin and its edge register.

======================  =================  ========================  ==============================
Path                    External budget    Internal remainder        Derivation
======================  =================  ========================  ==============================
AXI4 read ports         370 ps             348 ps                    740.7 - 370 - 22
Descriptor, completion  330 ps             388 ps                    740.7 - 330 - 22
Transmit stream         300 ps             418 ps                    740.7 - 300 - 22
AXI4-Lite               740 ps             719 ps                    1481.4 - 740 - 22, from the
                                                                     edge at the ``csr_clk`` pin
Scan ports              40% of 10,370 ps   6,200 ps                  10,369.8 - 4,148 - 22
Engine boundary         50% each side      348 ps each side          370.4 - 22
======================  =================  ========================  ==============================

The skew between port registers is at most 120 ps across both levels. The plan drove the row's return
bus from one bus register at the west end, about 800 um of repeated M6 to the farthest engine, which it
put at about 250 ps within the top's 348 ps. On global routes that bus read 242 ps short (Top
placement), so the bus is now split at mid-row and each bus register drives about 400 um. The path from
the router's slot select to the far bus register at mid-row then reads -301 ps on global routes (Runs).
The far beats therefore take a hop register beside the store, one cycle more for columns 2 and 3, which
the workload figures in Return FIFO and router buffer include. Whether the return path closes is decided
on the routed top (Runs).

The lookup cycle L2 starts with the SRAM's clock-to-output of 218 ps in its typical view, 240 ps with
the 10% derate. That leaves 740.7 - 22 - 240 = 478 ps, and about 400 ps after the cell derate and
the result flop's setup, for a 27-bit compare in each way, the hit select and a 36-bit 2:1 select. This
figure is an estimate, because it rests on the SRAM's typical-only model, and so is every SRAM path
figure in this document.

In ``shift`` a path within one phase has a whole shift period of 10,370 ps. A path from phase ``k`` to
phase 0 through a lockup latch has the following margins, and hold is checked at both corners.

=====================  ===================  ===================
From phase             Setup                Hold margin
=====================  ===================  ===================
1                      11 cycles, 8,148 ps  3 cycles, 2,222 ps
2                      8 cycles, 5,926 ps   6 cycles, 4,444 ps
3                      5 cycles, 3,704 ps   9 cycles, 6,667 ps
=====================  ===================  ===================

Area and cells
~~~~~~~~~~~~~~

The plan's cell counts were estimates. The measured counts replace them, and the budgets below are
derived from the measured figures. Synthesized counts are taken at the slow corner with every
register kept, placed counts after repair, and the engine's last count after its clock tree and hold
repair.

=========  ================================  ======================================  =============================
Level      Plan                              Measured                                Run record
=========  ================================  ======================================  =============================
Engine     about 36,000 cells, 18,000 of     37,031 cells and 14,943 registers       First synthesis and engine
           them context state, 11,000 scan   synthesized at ``CONTEXTS`` = 5,        sizing, Engine placement and
           flops                             40,445 placed, 49,434 after the clock   clock tree
                                             tree
Top        about 28,000 cells                62,177 cells and 34,695 registers       Runs (top synthesis and
                                             synthesized, 92,217 placed              placement after the bus
                                                                                     split)
Array      about 316,000 cells, 48 SRAMs     358,425 synthesized (8 x 37,031 +       derived from the rows above
                                             62,177), 48 SRAMs
=========  ================================  ======================================  =============================

The engine is 3% over the plan. Each context adds about 3,000 cells (30,970, 34,171 and 37,031 cells
at three, four and five contexts), so five contexts came nearest 36,000. The top is more than twice
the plan, because two queues that the credit loops and the return queue model set were not in the
plan's count: the transmit merger's lane queues (8 lanes of 8 beats of 173 bits, about 11,100
registers) and each read port's router buffer (12 beats of 519 bits, about
7,600 registers a port). The array's placed count will be well above the requirements' 316,000
cells, because hold repair after the engine's clock tree adds about 8,000 cells an engine (49,434 an
engine, so about 395,500 for the eight before the top's own tree).

The locked limits set the cell figure at twice the plan, 72,000 for the engine and 56,000 for the
top, and sign-off accepts synthesized cells up to 1.5 times that figure. The engine uses 51% of its
figure and the top 111%. LVT is used for flops and clock buffers, SLVT for at most 28% of cells
(measured 2.6% in the engine after its tree and 10.8% in the placed top), and RVT where slack allows.

Power and IR drop
~~~~~~~~~~~~~~~~~

Full throughput is expected to draw 0.4 to 0.5 W, 96 mW of it in the 48 SRAMs at 2.0 mW each, about
2 W/mm2. Static drop must stay within 3% at 1.25 times that power, so within 2.4% at the workload's
own power. The drop is divided between the levels because their drops add.

=================================  =========  ==========
Share                              Percent    At 0.63 V
=================================  =========  ==========
Top, bumps to the engines' pins    1.6%       10.1 mV
Inside an engine                   0.8%       5.0 mV
Total at workload power            2.4%       15.1 mV
Total at 1.25 times that power     3.0%       18.9 mV
=================================  =========  ==========

At 0.5 W the array draws about 0.8 A, about 15.7 mA for each of the 51 VDD bumps. Shift is held to the
same shares at 1.25 times the shift simulation's activity, with the SRAMs idle at 0.1 mW. Phase 0 shifts
the top and two engines, 65,611 scan flops against 29,886 for any other phase (2.2 times), so the shift
analysis must cover its pulse and the phase 0 engines and the spine.

Routing tracks
~~~~~~~~~~~~~~

With the far hop the worst cut across a row lies between its first and second engine, west of
mid-row, where the near bus and the far beats' hop-to-bus wires run side by side. There about 1,750 to
2,300 horizontal signals cross the cut: the near bus and the far beats (519 bits and two valids each),
the first engine's transmit lane of about 175 bits, the other three engines' read requests and
downward hop signals, and the scan chains. The band over the row holds 500 M6 tracks, and the row's
half of the spine (54 um of M4 and M6) holds about 1,968 more, so the signals need 71 to 93% of the
horizontal tracks at that cut. Between the third and fourth engine about 1,300 signals cross, about
half of the tracks. The first detailed route, on the 81 um spine, left most of its shorts on the
horizontal layers M2, M4 and M6 beside the engines' pin rows, which set the spine at 108 um (Die). The
spread placement of the 108 um spine routes with one marker (Top routing after the spread placement).

Return FIFO and router buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read port and an engine's staging both run at exactly full-rate demand, so every cycle in which
``rready`` is low for lack of space is lost. The depth of the engine FIFO and the router buffer were
set with a cycle model of one row (``scripts/return_queue_model.py``). Its port delivers one beat a
cycle, reads are 4-beat bursts returned 64 to 160 cycles after issue, out of order across IDs, four
engines absorb one beat every four cycles while they drain (every two while they wait with
``--free-writes``), each with 14 IDs and 128 staging slots, and the credit loop outside the FIFO is 6
cycles. The model was run with the command
``python3 scripts/return_queue_model.py`` and then with ``--router-buffer 12``, 100,000 cycles after a warm-up
of 5,000. "Whole" returns send each burst's beats back to back, "interleaved" mixes the beats of all
ready bursts.

======  ============================  ============================
Engine  Port use, no router buffer    Port use, 12-beat row buffer
FIFO    whole / interleaved           whole / interleaved
======  ============================  ============================
4       47.0% / 72.9%                 86.2% / 94.8%
6       56.6% / 82.6%                 92.8% / 97.6%
8       68.9% / 88.0%                 97.0% / 98.3%
12      80.3% / 94.9%                 99.2% / 99.2%
======  ============================  ============================

With only an engine FIFO, a beat for a full engine stops the port for the whole row, and a depth of
8 leaves the port 69% busy on whole bursts, below the 80% throughput target. The design uses
``RETURN_DEPTH`` = 8 with a router buffer of 12 beats a row, which keeps the port 97% busy on
whole bursts. With staging written in every cycle without a drain read, the model (``--free-writes``)
gives 98.0% on whole bursts. The model returns ready bursts in the order they became ready. With
random order it gives 87% for the 12-beat buffer (Return path and page read-ahead under load), which
is why the testbench's host memory serves ready reads in the order they became ready.

The workload run of the testbench (``+test=workload``) measures the real design. With every port ready
and ``NUM_HEADS`` at 16, it sends descriptors of one layer, one to three heads and two blocks, with any
``dst_offset`` and receiver pages of 1, 2 or 4 KB, and the fabric returns each read 64 to 160 cycles
after accepting it, whole bursts in the order they became ready. Its 90% hit rate comes from one
descriptor in every ten tiles on a fresh key, whose first tile walks while its other tiles hit. Over
2,000 cycles after every lane has sent 1,024 beats, the RTL of run H12 gives 97.47% of full rate at a
90% hit rate and 96.41% in the full-rate window, where every translation hits (seed 1, Top sign-off
runs). The requirements ask each engine for one beat a cycle on hits. The array stays below that because
the port and staging both run at exactly full-rate demand and every page-list read takes a port cycle
from data.

Model results
-------------

The return tracker's per-ID ordering and the page-table cache's miss, fill, replay and invalidate
were checked with Murphi models (``model/murphi``), run by ``make model`` outside CI. In both, a
message that a state does not expect is an error. The checks cover ownership, data, order and
deadlock (every request is answered, as a liveness property).

=====================  ============================================  ==========  ========
Model                  Size                                          States      Time
=====================  ============================================  ==========  ========
Return tracker         2 IDs, 4-beat bursts, 3 bursts of staging,    292,512     2 s
                       return FIFO and credits of 2
Page-table cache       2 contexts, 1 set of 2 ways, 3 keys, one      357,389     14 s
                       walker, a 2-cycle sweep, cycle by cycle
=====================  ============================================  ==========  ========

The return tracker model lets every unit move on its own, so any timing of the fabric and the engine
is covered: issue on a free ID into the next staging burst, beats in order within an ID and
interleaved across IDs, router credits, decode to a slot by ID and beat count, the FIFO, staging
writes, ID release and in-order drain. The cache model steps one clock cycle at a time through the
context table's request register, the address, read and result stages, the walker, the sweep and the
host. It reads the cache state where the pipeline reads it and writes it where the pipeline writes it,
with only the priorities and stalls stated above and no bypass.

Each rule below was decided with the models. The model was run with the rule weakened, and each
weaker rule failed with the counterexample shown.

=====  ==================================  ================================================  =============================
Case   Weaker rule                         Counterexample                                    Rule kept
=====  ==================================  ================================================  =============================
TR1    slot decoded at the FIFO output     an ID's last beat enters the FIFO, the ID is      decode before the FIFO
                                           reissued, and the queued beat is decoded with
                                           the new burst's base slot (12 steps)
PT1    held translations kept at the       a context holds frame A for its next tile, the    every held translation is
       sweep start                         host moves the entry to B and invalidates, the    dropped
                                           context issues with A (17 steps)
PT2    owed translations accepted          a lookup reads the set before the sweep starts    owed translations are
                                           and its hit arrives after it, with the old        marked and dropped on
                                           frame (15 steps)                                  arrival
PT3    no replay before the walk           two contexts miss on one key, both walk, the key  replay first, a hit needs
                                           is filled into both ways (42 steps)               no host read
PT4    walk in flight not made stale       the beat of a walk granted before the             the walk becomes stale and
                                           invalidate fills the old entry after the sweep    is redone
                                           (17 steps)
PT5    stale walker waits for its replay   the walker waits for a replay result it never     a stale walker still issues
       without issuing it                  requested (liveness failure)                      its replay after the sweep
=====  ==================================  ================================================  =============================

The models also showed that a tile taken in the cycle the sweep starts is harmless, and that the cache
rule does not depend on the sweep lasting longer than the three-cycle pipeline.

Only some of these cases have a directed bench run. ``+test=misses`` covers PT3 (two contexts of each
engine miss on one entry, and the entry then hits without a host read), although it fails only when an
engine reads the entry more than twice. It also writes ``INVALIDATE`` while a walk is in flight, which
would hang on PT5, but it changes no entry before that write, so a stale fill (PT4) would not be seen.
Its first invalidate follows a change of the entries while the engines are idle, which no context
holds, so it does not reach PT1. TR1 and PT2 have no directed run. The scoreboard checks every beat,
so any run in which such a case occurred would fail, but no run is known to produce one.

What the models leave out: page-list reads on ID 14, error responses, ``PT_BASE`` and ``NUM_HEADS``
changes, more than one set, staging beyond three bursts, empty descriptors, and anything outside one
engine. In ``make model`` the host changes only the first key's entry, and an invalidate may also come
with no change, which keeps the run near 15 seconds. The same model with every key's entry changing
passed once in 271 seconds. The return FIFO and credits are two deep in the model, which the credit
rule does not depend on.

Left to the implementation
--------------------------

The specification leaves these to the implementation: the number of hop stages (one is used), the
grouping of hop registers, the encoding of queues and counters, the clock-gate granularity, the order
of flops within a chain and the stitching of the top's segments, the spine height, the repeater and
hop placement within the channels and the spine, the Vt of each cell within the SLVT limit, and any
internal latency that no port, register or figure above fixes.
