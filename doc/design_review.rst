Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. DR1 to DR11 are
the findings of the first review, R1 to R5 those of a second reading of the plan, and A1 to A7 those of a review of
the later changes (the far hop register, the 108 um spine, ready inputs as load selects and the pins in
the spine's stretch of each edge). B1 to B10 are those of a review of the port slices, the one read per
ID at each read port and the ports' stop at the first edge of a reset, and B11 is a fault of that
change which the bench runs showed later. Bench runs are
runs of the top-level testbench ``kv_array_tb`` (``+test=NAME``, or several names separated by commas,
which run in turn).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - Two 4 KB blocks, each drained only when full, idle the output for the read latency in every block, so at most 82% of full rate at 112 cycles.
     - high
     - Reads in receiver order into an in-order reorder buffer of 128 slots over all four SRAMs. The drain reads only in even cycles and the tracker writes in any other cycle.
     - ``+test=workload`` full-rate window (figure in the specification, Return FIFO and router buffer), and ``scripts/return_queue_model.py``
   * - DR2
     - Port and staging both run at exactly full rate. Two bursts for one engine back to back fill a four-beat FIFO and stall the whole row.
     - high
     - Return FIFO of ``RETURN_DEPTH`` = 8 with credits, and a shared buffer of 12 beats a row in the router (see R1). Staging is written in any cycle without a drain read. The six-cycle bound is stated for a beat with none ahead of it.
     - assertion of the six-cycle bound in ``kv_return_tracker``, active in every bench run, and the ``+test=workload`` figure
   * - DR3
     - The scheduler took the free block before translating, so a miss held it empty for a walk, about 65% at 90% hits.
     - high
     - Each context translates its next tile while it waits, and only translated contexts are scheduled.
     - ``+test=misses`` (one context misses while three hit and keep issuing), and the 90% phase of ``+test=workload``
   * - DR4
     - A page-list beat of eight addresses fits only an empty buffer of eight, so the drain waits a read latency every 512 beats at 1 KB pages.
     - medium
     - Sixteen addresses a context, refilled when eight are free, so a crossing adds no bubble when the next address is in the ring. A page-list line that returns after the crossing only delays the beat, which the packer holds until the address arrives (specification, Drain, rotators and packer).
     - assertion in ``kv_out_packer`` that a beat leaves only within its context's current page, active in every bench run, ``+test=pages`` (512-byte pages, idle cycles judged on a lone engine only), and ``+test=ranges`` (every page size)
   * - DR5
     - The phase 0 gate closed with engines 0 and 6 idle and stopped the top and ``clk_lite``.
     - high
     - Phase gates open in ``func`` and ``capture``. Activity gating is done inside the units.
     - ``+test=registers`` (engines 0 and 6 given only empty descriptors while the others transfer, and accesses while the array is idle), and ``+test=workload``
   * - DR6
     - A chain from a top segment on phase 0 into an engine on a later phase makes two flops take the same bit.
     - high
     - Chain order ``scan_in``, engine chain, lockup latch, top segment on phase 0, ``scan_out``.
     - shift simulation through every chain on the routed netlists of both levels (``make shift_sim``), and shift-mode setup and hold at both corners (sign-off, run H14)
   * - DR7
     - The top's edge and hop registers push 96 chains to about 1,030 flops.
     - medium
     - Chains set from the first scan netlist, 20 an engine and 160 in all, at most 1,000 flops, balanced within 5%.
     - floorplan and scan check in CI (engine chains of 746 and 747 flops), the chain and phase map (160 chains of 997 to 999 flops), and the shift simulation, which flushes every whole chain on the routed netlists of both levels (``make shift_sim``)
   * - DR8
     - An outside divide-by-two master one cycle out of phase leaves 0.7 ps, and a core pulse can fall between lite edges.
     - medium
     - ``clk_lite`` is forwarded as ``csr_clk`` and the budgets count from its pin. Core pulses are held until a lite edge takes them.
     - sign-off timing of ``csr_*`` against ``csr_clk`` (not run yet), and ``+test=registers`` (engine registers in both divider phases)
   * - DR9
     - A chain ending on phase 3 misses a common strobe by 444 ps.
     - medium
     - Every chain ends on a phase 0 flop.
     - shift simulation strobing every ``scan_out`` on the phase 0 frame (``make shift_sim``), which passes on the placed netlists of both levels and fails on a phase 0 flop moved ahead of a later phase (Top scan chains)
   * - DR10
     - The staging SRAMs under the band, fed from one side by M5, drop 19 mV.
     - medium
     - An M6 strap pair beyond the band and double M5 over it. The IR split is 1.6% top and 0.8% engine.
     - sign-off IR of the engine with the worst location, and the same location in the shift report, not run yet
   * - DR11
     - Phase 0 shifts the top and two engines, about 34,000 flops against 22,000.
     - low
     - None, because the requirements put the top on the first phase.
     - shift-mode IR report with the worst drop, its location and its phase, not run yet
   * - R1
     - Head-of-line blocking on the read return. A beat for an engine whose four-beat FIFO is full holds ``rready`` low for the whole row.
     - high
     - The router parks every beat in a buffer of 12 beats shared by the row and sends each engine's beats from its own slot queue, so a beat for a full engine no longer stops the others. Walk and page-list beats go first without a credit. The queue model gives 69% port use on whole bursts with the engine FIFO of 8 alone and 97% with the shared buffer.
     - ``+test=workload`` (figures in the specification, Return FIFO and router buffer), and ``scripts/return_queue_model.py``
   * - R2
     - Switching between shift and capture had no defined pulse count.
     - medium
     - Capture sequencer in ``kv_clock_unit``, with 8 settle cycles, exactly two capture pulses and a restart at count 0.
     - ``+test=scan``, which checks the shift, capture and restart pulses as seen on ``csr_clk`` (phase 0 only), and the load, capture and unload simulation (``make capture_sim``), which passes on the routed netlists of both levels (Top routing after the spread placement).
   * - R3
     - Read data from before a core reset could be taken as the answer to a new read on the same ID.
     - high
     - Integration rule: the read fabric discards every outstanding read before ``rst_n`` is released. The array itself does not filter stale beats.
     - ``+test=resets``, with a quarter of the reads answered after 300 to 340 cycles, longer than the sweep. The bench memory discards its outstanding reads when ``rst_n`` falls and asserts that no beat of an earlier read is delivered. ``+test=reset_min`` repeats the resets at their minimum length.
   * - R4
     - A completion could overtake the last transmit beats of its descriptor.
     - medium
     - A completion follows the acceptance of its last beat at ``tx_valid & tx_ready``, which ``kv_tx_merger`` reports to the engine as ``tx_done`` with that lane's credit.
     - scoreboard check in every run that each completion is offered only after all its beats were accepted, in lane order, and ``+test=backpressure`` (long ``tx_ready`` and ``cpl_ready`` stalls)
   * - R5
     - Clock insertion delay said to use up the AXI output budget.
     - none
     - The finding is wrong. Port budgets count from the mean clock arrival at the top's registers, as sign-off applies them, and the insertion delay to that point (725.3 ps at SS, 435.7 ps at FF on run H16) is stated for the chip's clock in the integration notes. An early branch toward the west edge would break the balance of the port registers on both edges.
     - port-register skew across both levels, 81.0 ps on the routed top at the slow corner (Own checks), and the sign-off port budgets of the routed top
   * - A1
     - ``tx_ready`` as a load select still reaches about 1,376 lane registers and the merger's pointers and credits across the die within the port budget, which by the plan's own figures misses by about 230 ps.
     - high
     - Resolved in the RTL by ``u_tx_slice``, on condition that it is placed beside the east pins (B4). ``tx_ready`` now reaches only the slice's valid flops, its eight done bits and the load select of its output word, and the merger's counts, pointers and credits follow the slice's registered ready. The read ports' ``arready`` misses get the same slice at each read port. Before the change the routed top missed by about 40 ps on 37 lane registers and by about 35 ps on the merger's queue counts. A box for the lane output words alone, tried at placement, stretched the select from the lane queues by 140 ps (B7).
     - flat timing and the sign-off timing of the routed top (Top routing after the spread placement)
   * - A2
     - The worst routing cut moved west of mid-row, where the near bus and the far beats' hop wires run together, about 1,750 to 2,300 signals against 2,468 tracks.
     - medium
     - The count is entered in the plan. The spread placement of the 108 um spine routes with one router marker.
     - detailed route of the routed top (Top routing after the spread placement)
   * - A3
     - The slot select into the hop register and the near bus register's drive to the second engine leave no margin between them.
     - medium
     - Neither path is among the routed top's failing endpoints after its ECO. No change.
     - setup ends of the routed top after its ECO
   * - A4
     - Lane data and address registers could keep an old word after a core reset, so that an idle lane carries data.
     - none
     - The finding does not hold: each lane register loads zero in reset, which is part of its load select.
     - the check in every bench run, ``+test=resets`` and ``+test=reset_min`` among them, that a lane without a beat carries zero data, address and last flag
   * - A5
     - Phase 0 shifts 2.2 times the flops of any other phase, not a third more.
     - low
     - The figure is corrected in the plan. The shift drop is computed from every phase's flops.
     - own shift IR check of the routed top, 1.04% at worst against 3.0% (Own checks)
   * - A6
     - Bump count and current per bump were those of the plan's first outline.
     - low
     - Corrected to 102 bumps, 51 of each net, and about 15.7 mA for each VDD bump. The sign-off drop analysis is fed at the 102 bump points.
     - sign-off ``ir`` of the routed top
   * - A7
     - The interface still allowed a ready input to gate a clock-gate enable, and the plan did not state where the port pins stand.
     - low
     - The interface now says that ready inputs select loads, and the plan gives the pin slots of each edge.
     - floorplan check of the placed top (pin sides)
   * - B1
     - Fault. The plan counts the top's registers as 34,695 from its synthesis and puts a top chain at about 993 flops. The hop register and the taller spine had already brought the top to 35,725 scan flops (Top scan chains), so with the 4,541 flops of this change the top holds about 40,266, which is 251 or 252 a segment, and a chain of 747 or 748 engine flops then holds 998 to 1,000.
     - high
     - Resolved. The page-list hold keeps busy bits for the page-list ID alone (B8), and the completion slice adds 66 flops, so the top holds 40,212 scan flops in top segments of 251 or 252, and a chain holds at most 1,000 flops, the limit itself (run H8). A register at the merger's output ahead of the transmit slice, tried for B7, took the chains to 1,009 and was left out. The plan's figure is corrected.
     - the chain and phase map and the shift simulation, as for DR7
   * - B2
     - Risk. ``rst_n`` now reaches the D pins of about 1,400 flops of ``u_tx_slice`` at the east edge (its valid flops, lane valids and whole output word), within the one-period bound that the constraints set on both reset pins. ``lite_rst_n`` likewise reaches the lite gate's enable in the clock unit at the centre of the spine. The pins stand on the west edge, 822 um from the transmit pins, and the flat timing of the routed top already finds ``rst_n`` 137 ps late at ``u_engine_3``, which is nearer (Own layout checks).
     - high
     - Resolved otherwise. The transmit slice's word has no reset, and each lane's data, address and last flag leave it through an AND with the lane's valid, so the pin reaches only the slice's valid flops and the word still shows zeros from edge 1. The lane valids meet the pin's bound by 48 ps at placement (run H8). ``lite_rst_n`` at the lite gate stays as it was.
     - flat timing and sign-off timing of the placed top, not run for this change
   * - B3
     - Fault. The output word of ``u_tx_slice`` clears on the pin, but the word's gate has no pin term. From a random start with ``tx_valid``, the skid entry and the merger's counts low, the gate stays shut and the word keeps its start value until the synchronized reset opens the gate at edge 3. The interface allows that, but the comment that says the word is already zero then is wrong, and the pin's clear on 1,384 D pins achieves nothing.
     - low
     - Resolved with B2: the word needs no clear, and the comment is gone.
     - gate-level runs from random starts (sign-off ``gatesim``), not run for this change
   * - B4
     - Fault. The plan places ``u_ar_slice0``, ``u_ar_slice1`` and ``u_tx_slice`` beside their pins, but the floorplan script keeps no box for them and the floorplan check in CI does not look for them. On the routed top the read ports' address registers, which the placer was free to move, stood 250 to 350 um from their pins.
     - medium
     - Resolved for the west edge. The floorplan script keeps each read request slice and ``u_cpl_slice`` in a box beside their pins, with the gates that drive only their registers two levels back, which synthesis renames, and the floorplan check holds their registers within 45 um of the west edge. ``u_tx_slice`` stays free, because a box for it at the east edge overflowed the placement's route estimate by 13,000 to 20,000 tracks at widths of 25 to 80 um (Port slices and run H8), and it stands about 120 um from its pins on average. ``tx_ready`` still reaches only the slice.
     - floorplan check of the placed top, and the setup ends of ``arready`` and ``tx_ready`` on the placed top
   * - B5
     - Fault. The testbench still judges the core ports from the third edge after ``rst_n`` falls and from the fifth after power-up, and the lite ports one edge later. Nothing checks that a port stops at edge 1 from a random start, which is the purpose of the change. With both pin terms taken out of ``core_port_clear`` and ``lite_port_clear``, ``+test=resets``, ``+test=reset_min`` (seed 3) and ``+test=registers`` still pass. The mutant check of this change catches 24 of 30 over all modules, where 26 are needed, and two of the survivors stand in the new terms: ``core_rst`` stuck at 0 in ``core_port_clear``, and the clock unit's scan enable stuck at 1 before its new gating by ``test_mode``.
     - medium
     - Open. The testbench must judge the handshake outputs from edge 1 and the data outputs from edge 3, after power-up from a random start as well, as the interface's tables of the ports in reset give them.
     - ``+test=resets``, ``+test=reset_min`` and the power-up of every run, once the testbench judges those edges, and the mutants of the clear terms
   * - B6
     - Risk. Both reset pins are asynchronous, and they now drive the D pins of the port handshake flops and, for ``lite_rst_n``, the enable of the lite clock gate. An assertion close to an edge can leave a handshake output metastable for a cycle, the lite gate's latch can pass a short pulse on ``clk_lite`` and ``csr_clk``, and the west and east ports can stop one edge apart. A low pulse shorter than the synchronizer catches can drop ``arvalid`` or ``tx_valid`` before its transfer with nothing behind the port in reset. The one-period bound on the pins removes none of these.
     - medium
     - Open. The sign-off run on H8 found the 65 direct clears unlisted, and they are now listed as crossings of scheme ``other`` with this risk as the reason. Neither remedy has been made: the integration notes do not yet require the pins to fall in step with ``clk``, and the clears do not come from a sampling flop.
     - clock-domain crossing check of the sign-off run, and ``+test=reset_min``
   * - B7
     - Risk. The merger now offers a word from every lane queue's head, through the queue's read mux and the zero mask, straight to the slice at the east edge, and ``tx_ready`` still selects the load of all 1,384 word flops. A1 records that a box for the lane output words at the east edge stretched the path from the lane queues by 140 ps, and the slice is that box.
     - medium
     - With the slice in a 40 um box at the east edge, the path from a lane queue's read pointer into the slice's word was 35 ps short at placement, but the route estimate overflowed by 20,158 tracks around the box, and boxes for the merger overflowed too. With the slice placed freely, run H8 is 19.1 ps short at placement with an overflow of 195 tracks (Port slices and run H8).
     - placement timing of the top, not run for this change
   * - B8
     - Risk. The arbiter's pick now passes each queue head's ID through a 16-way lookup of the busy bits and the head of the page-list list through an 8-way mux before the round robin, the record mux and the enables of the skid and request gates. Before the change the arbiter's paths to the read ports' address registers had 47 ps to spare on an earlier routed top.
     - medium
     - Resolved. The busy look-up by the head's ID took the pick path 80 ps past the period at placement, so the hold now keeps a busy bit for each engine's page-list ID alone. Data and page-table IDs carry one read at a time by the engines' own rules, which the testbench's check on every ID confirms in every run.
     - synthesis and placement timing of the top, not run for this change
   * - B9
     - Note. ``+test=workload`` on this change gives 92.58% of full rate at a 90% hit rate, against the 80% required, and 94.38% in the full-rate window, against 97.31% before the change (Runs). Page-list lines of one engine now wait a read latency each. All 12 bench runs pass.
     - low
     - The figures move with the later revisions: ``+test=workload`` gives 93.46% of full rate and 94.51% in the full-rate window on the RTL that lands, and the change of B11 later replaced them.
     - ``+test=workload`` (seed 1), with the bench runs of this change
   * - B10
     - Note. ``LIST_DEPTH`` is fixed at eight, which holds the ten lines of five contexts less the open line and the queue head, and so is right at the context count built. It does not follow the engine's context count, so at the planned four contexts the top would still hold 2,688 list flops where six entries a list would do.
     - low
     - Derive the depth from the engine's context count (two lines a context, less two) in the plan and in the top's parameters. At four contexts this gives back 672 flops.
     - ``+test=pages`` and ``+test=misses`` at the context count built
   * - B11
     - Fault. With one page-list read open per engine (B8), each page-list line of an engine waited a full read latency for the one before it, and the contexts of an engine took turns on that one read. In ``+test=reset_min`` (seed 3) the packer's page read-ahead assertion fired: a page crossing inside a descriptor found no next page, and the engine held a complete beat, which the requirement that the engine add no bubble forbids.
     - high
     - Resolved. The interface now lets an engine keep up to two page-list lines a context in flight on its page-list ID, which the fabric returns in the order it accepted them. The arbiter's page-list lists stay, and the head of each goes out whenever the list holds a line. The eight busy bits are removed, with the ID router's last-beat outputs that cleared them, so the pick loses the busy term. On the RTL with the hold, the testbench built with Verilator, as sign-off runs it, fired the assertion in ``+test=reset_min`` at seed 1 (5,855 ns, ``u_engine_2``) and seed 3 (5,937 ns, ``u_engine_1``), and the simulator passed both seeds. Without the hold, every run listed passes in both, and up to nine page-list reads of one engine are open at once in ``+test=reset_min`` (seed 3) and ``+test=workload``. With the hold, ``+test=workload`` (seed 1) gave 93.82% of full rate at a 90% hit rate and 94.02% in the full-rate window, against the figures without it in the specification (Return FIFO and router buffer).
     - ``+test=reset_min`` seeds 1 to 8, ``+test=pages`` seeds 1 to 6 and 29, ``+test=backpressure`` seeds 1 and 2, ``+test=engines`` seeds 1 and 2, and every other test at seed 1, with the read memory's check of at most ten open page-list reads an engine and one open read on every other ID, and the twelve runs of the sign-off ``bench`` check, which all pass. The pick's timing is not run for this change.

The model-checking cases (TR1, PT1 to PT5) are listed with their rules in the specification's model
results.
