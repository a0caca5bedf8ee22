Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. DR1 to DR11 are
the findings of the first review, R1 to R5 those of a second reading of the plan, and A1 to A7 those of a review of
the later changes (the far hop register, the 108 um spine, ready inputs as load selects and the pins in
the spine's stretch of each edge). Bench runs are
runs of the top-level testbench ``kv_array_tb`` (``+test=NAME``).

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
     - ``+test=workload`` full-rate window (97.31% at the current RTL, seed 1), and ``scripts/return_queue_model.py``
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
     - Sixteen addresses a context, refilled when eight are free.
     - assertion in ``kv_out_packer`` that the next page is held at every crossing inside a descriptor, active in every bench run, ``+test=pages`` (512-byte pages, idle cycles judged on a lone engine only), and ``+test=ranges`` (every page size)
   * - DR5
     - The phase 0 gate closed with engines 0 and 6 idle and stopped the top and ``clk_lite``.
     - high
     - Phase gates open in ``func`` and ``capture``. Activity gating is done inside the units.
     - ``+test=registers`` (engines 0 and 6 given only empty descriptors while the others transfer, and accesses while the array is idle), and ``+test=workload``
   * - DR6
     - A chain from a top segment on phase 0 into an engine on a later phase makes two flops take the same bit.
     - high
     - Chain order ``scan_in``, engine chain, lockup latch, top segment on phase 0, ``scan_out``.
     - shift simulation through every chain on the final netlist (own script), and shift-mode setup and hold at both corners (sign-off), neither run yet
   * - DR7
     - The top's edge and hop registers push 96 chains to about 1,030 flops.
     - medium
     - Chains set from the first scan netlist, 20 an engine and 160 in all, at most 1,000 flops, balanced within 5%.
     - floorplan and scan check in CI (engine chains of 747 and 748 flops). The top's segments are not stitched, so whole chains (about 965 flops estimated) are not checked yet.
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
     - ``+test=workload``: 96.44% of full rate at a 90% hit rate and 97.31% at 100% hits (seed 1), and ``scripts/return_queue_model.py``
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
     - The finding is wrong. Port budgets count from the mean clock arrival at the port registers, as sign-off applies them, and the insertion delay is stated for the chip's clock in the integration notes. An early branch toward the west edge would break the balance of the port registers on both edges.
     - port-register skew across both levels, 81.0 ps on the routed top at the slow corner (Own checks), and the sign-off port budgets of the routed top
   * - A1
     - ``tx_ready`` as a load select still reaches about 1,376 lane registers and the merger's pointers and credits across the die within the port budget, which by the plan's own figures misses by about 230 ps.
     - high
     - Open. The routed top misses by about 40 ps on 37 lane registers and by about 35 ps on the merger's queue counts. The fix proposed is a one-word register slice at the east edge, so that ``tx_ready`` reaches only the output and skid words and a registered accept bit. A box for the lane output words alone, tried at placement, stretched the select from the lane queues by 140 ps.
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
     - Corrected to 96 bumps and about 16.5 mA for each VDD bump. The sign-off drop analysis is fed at the 96 bump points.
     - sign-off ``ir`` of the routed top
   * - A7
     - The interface still allowed a ready input to gate a clock-gate enable, and the plan did not state where the port pins stand.
     - low
     - The interface now says that ready inputs select loads, and the plan gives the pin slots of each edge.
     - floorplan check of the placed top (pin sides)

The model-checking cases (TR1, PT1 to PT5) are listed with their rules in the specification's model
results.
