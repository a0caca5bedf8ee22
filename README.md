# KV-cache transfer engine array

The paged KV-cache transfer engine array of an AI inference NIC, in ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C).
It moves a sequence's attention key-value cache from the serving node's paged host memory to a receiver whose
pages differ in size and order. Eight identical engine partitions (`kv_engine`, each with a two-way page-table
cache and a 128-beat staging reorder buffer in six 256x64 SRAMs) sit in two rows around a spine that holds the
top (`kv_array`): AXI4-Lite registers, descriptor dispatch, two 512-bit AXI4 read ports with their arbiters and
return routers, and the merger onto one 1024-bit transmit stream. The design has full scan with staggered-phase
shift, clock gating, and the modes `func`, `shift` and `capture`.

![Routed top, eight engines around the spine](runs/kv_array_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst)
and the review table in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. Run H12 rebuilds both levels: the engine with wider and twice as many
M6 supply pins, the top with the page-list reads allowed to overlap on their ID and the return routers'
edge registers placed beside their pins. On H12 the top meets setup at sign-off in every mode, the bench
and coverage pass at both levels, and the page read-ahead miss is gone. What stays open is listed below
and in [signoff/pending](signoff/pending): hold at the fast corner misses by 1.0 ps on twelve read data
inputs, the functional drop, the `tool:` row for the SRAMs' M4 pins in the top's DRC, and the flat
timing rows of the project's own check. The top's `--only` runs on H12 and the engine's whole run were
run beside each other, and the machine's memory stopped the engine's whole run after its `ir` check and
the top's SDC audits before they ended ([Top sign-off runs](runs/top_signoff.rst), Run H12).

The RTL was frozen at b99c001 and changed after it for four reasons: the top's setup misses on the
`axi*_arready` paths in the whole run on H7 (review item A1), the interface's rule of one read per ID,
which the engines' page-list fetch broke, ports that showed their start values for the first edges
after power-up, and the page-list lines of one engine that waited a read latency each behind that rule
(review row B11). Each AXI4 read port, the completion port and the transmit port end in a two-entry
register slice, and every port stops at the first edge at which its reset pin is sampled low, from any
start state ([runs/top_port_slices.rst](runs/top_port_slices.rst)). A slice's ready input reaches only its
output register's load enable. An engine's page-list ID may now carry up to two single-beat reads a
context, returned in order, and every other ID one read at a time ([doc/interface.rst](doc/interface.rst)).
The engine's RTL is unchanged.

The figures come from run H12 unless a row says otherwise: synthesis to GDS of both levels by
`make array_gds` at four threads on the checkout of the edge-box commit. Two trials remain options of the
flow and are not the default: a second supply grid (`ARRAY_GRID = pin_pitch`, run H10) and a scan reorder
after the tree (`ARRAY_SCAN_REORDER = 1`, [Spine clock tree](runs/top_clock_spine.rst)), beside the earlier
spine tree (`ARRAY_CLOCK = clock_spine`).

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput at a 90% hit rate, at least 80% of 128 B a cycle | 97.47% (93.82% with one page-list read in flight) | bench `+test=workload`, H12's RTL |
| Hit rate of that phase, at most 90% | 90% | same run, from the PTC_HITS and PTC_MISSES registers |
| Bench, fifteen runs | 15 of 15 pass at both levels | `--only` function checks, H12 |
| Mutants, at least 85% over all modules and 70% of the control-logic draw | top 25 of 30 (83.3%, listed): the packer's empty-flag mutant, caught on H9 by one run by chance, survives the new backpressure test; the engine's not run on H12 (26 of 30 and 18 of 20 on its earlier run) | `--only mutants` on H12's RTL and testbench |
| Coverage, 90% of lines and branches | passes at both levels | `--only` function checks, H12 |
| Engine cells, about 36,000 | 37,031 synthesized, 53,962 routed | [runs/first_synthesis.rst](runs/first_synthesis.rst), H12 |
| Top cells, locked limit 56,000 (1.5 times allowed) | 78,587 synthesized, 218,093 routed | H12 |
| Die area, at most 19,000 um2 (engine) and 250,000 um2 (top) | 18,801 um2 and 248,158 um2 | H12 |
| Engine sign-off, all three modes | every check that ended passes (slack +44.7 ps setup, +9.3 ps hold; ir 0.43% and 0.67%); drc, gatesim, mutants and levels did not end | engine's whole run on H12, stopped by the machine's memory |
| Top sign-off, all three modes | pass: design, bench, coverage, gatesim, size, structure, equiv, rtl, placement, grid, macros, crossings, parasitics, corners, electrical (every port buffered), lvs. Open on listed items: slack (hold, below), mutants (25 of 30), drc (rule M4.W.3 alone, the `tool:` row). Not judged: ir (below). Not ended: clocks, sdc, constrained, exceptions, routing, power. Not started: rebuilt, frozen, levels, goals, faults, record | `--only` runs on H12, [runs/top_signoff.rst](runs/top_signoff.rst) |
| Top setup at the slow corner | met: +12.1 ps in `func` and `capture`, +112.0 ps in `shift` (-9.8 ps on H9) | H12 |
| Top hold at the fast corner | -1.0 ps in `func` on 12 read data inputs, -0.03 ps on one in `capture`; `shift` met by 6.0 ps (listed) | H12 |
| Functional IR drop, 1.6% a rail | 1.78% (VDD) and 1.88% (VSS) at the engines' feed nodes on H9; not measured on H12, whose engine pins are the third attempt, because the top's analysis takes each engine copy's power from the engine's whole run, which the machine's memory stopped. The engine's own drop on H12 is 0.43% and 0.67% | `--only ir` on H9; engine's run on H12 |
| Top router markers and DRC | 0 router markers; DRC on 515 windows finds only rule M4.W.3 (3,442 markers), all on the SRAMs' supply pins inside the engines (`make check_drc_sram` stands in; the `tool:` row, tried again with sign-off 1.6d) | H12 |
| Scan chains at most 1,000 flops, within 5% | 160 chains of 998 to 1,000, 120 lockup latches | [doc/generated/scan_chains.csv](doc/generated/scan_chains.csv), traced from H12's netlists |
| Shift simulation and load-capture-unload | pass on the routed netlists of both levels | `make shift_sim`, `make capture_sim`, H12 |
| Flat timing across both levels | setup -22.2 ps in `func` and `capture` on transmit outputs, hold -6.6 ps on `axi0_arready` and -2.8 ps on read data inputs (listed); `shift` setup met | `make checks`, H12 |
| Port-register skew, at most 120 ps | 94.1 ps at the slow corner | same |
| Shift drop, 3.0% in all | 0.58% at the worst engine, not run on H12 | H9 |
| SLVT at most 28% of cells | engine 0.8%, top 10.1% | H12 |

Open items and their figures are listed in [signoff/pending](signoff/pending). The table of runs is
[runs/runs.rst](runs/runs.rst).

Known weaknesses that no check lists yet:

- The transmit slice is placed freely and stands about 120 um from its pins on average: a box beside the
  east pins overflowed the placement's route estimate by 13,000 to 38,000 tracks, since the slice's own
  wires take the horizontal tracks that the 1,392 pin wires leave. `tx_ready` still reaches only the
  slice, but its outputs leave a register that stands away from the pins.
- The routed top holds 100,880 hold buffers (124,239 on H8). Most sit on shift hops (Q to SI, timed in
  every mode since the scan flop's library checks SI without a condition) between flops whose clock paths
  share nothing for the last 110 to 120 ps. The scan reorder option cuts them by 70% on H8's tree but cost
  20 ps of setup at global route, and the spine tree cut 16% but cost setup too, so the builder's tree
  stays the default, and the top's registers stand about 80 ps apart against the plan's aim of 50 ps.
- The functional drop misses 1.6% at the nodes where the analysis feeds each engine copy's current into
  its M6 pins (H9). Two grids above the pins left it near 1.8%, and the third attempt, the engine's M6
  pins every 2.7 um at 0.416 um, is built in H12 but its top-level figure has not been measured.
- The layout tool's extraction reads 8 to 12% less capacitance than the sign-off command's on the same
  routed top and the top's clock latency about 30 ps shorter at the slow corner, so the flow's repair
  works on figures a few picoseconds apart from sign-off. The read data inputs' hold padding stopped at
  +8.1 ps in the flow and misses by 1.0 ps at sign-off.
- The routed top's equivalence with its RTL gets no answer from the prover, so the test command proves
  the synthesized netlist alone.
- The reset pins are asynchronous and now clear the port handshake registers directly, so an assertion
  close to an edge can leave a handshake output metastable for a cycle (review row B6).
- The testbench judges the transmit lanes' data from the third edge of a reset, where the interface now
  gives zeros from the first.
- The placement step's scan stitching still gates `scan_out` with the clock unit's internal scan enable,
  and the functional SDC's case analysis on that enable and on the registered test mode still keeps
  placement repair off their nets. The ECO stage on the routed top corrects both, so a rebuild is right
  only once that stage has run.
- The scan ECO stage carries its own copy of the sign-off command's rule for the reference latch of a
  phase with no edge-triggered register, and gives no clock-reconvergence credit, so it repairs a few
  inputs that sign-off finds met.
- The routed netlist of the engine is not cycle-identical to its RTL in the bench (the workload's
  full-rate window starts 1933.6 ns against 1942.5 ns); every run passes on both.
- The testbench no longer judges `scan_out` in the cycle in which `scan_en` falls, since at gate level its
  check raced the bench's own drive of `scan_en` in that time step.
- The SRAM's timing and power rest on its typical-only model.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model package, the SRAM's behavioural model, Murphi models |
| `tb/` | the top-level testbench `kv_array_tb` |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) |
| `flow/` | the layout scripts: a small Tcl library and setup, floorplan, placement, clock and ECO files per block |
| `mk/`, `Makefile` | make rules; a stage is redone when the content of its inputs changes |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions ([tools/README.rst](tools/README.rst)) |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, the locked limits, and the design descriptions |
| `scripts/` | the project's own checks, the CI driver and the return queue model |
| `doc/`, `runs/` | the specification and the run records |

## Tools

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Verilator 5, Python 3.11 and GNU
make, and the ASAP7 kit of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs Debian's `rumur`.
The build folder `build/` is created by make; it may be a link to a cache folder.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and coverage of the sign-off command at both levels and the top's mutants, both levels through detailed routing with their router markers and routed slack held to the pending list, the floorplan and scan checks, early sign-off, and equivalence of the engine's synthesized, placed and routed netlists and of the top's synthesized netlist; it closes with a line `N passed, N failed` |
| `make engine_views`, `make engine_gds` | the engine to its routed database, its LEF and Liberty views at SS, TT and FF, and its GDS |
| `make array_place` | top synthesis (engines as black boxes), floorplan, placement and scan stitching |
| `make array_clock`, `make array_global_route`, `make array_route`, `make array_final`, `make array_gds` | the top's clock tree (`ARRAY_CLOCK=clock_spine` for the tree along the spine), global route with repair, detailed route, final database and merged GDS; the final stage follows the ECO stages `array_eco_route`, `array_eco_test` and `array_eco_scan` |
| `make views` | the hand-off views of both levels |
| `make signoff` | both levels to GDS, the sign-off command on the engine and then the top, and the own checks |
| `make checks` | the own checks: flat timing, port-register skew, shift and functional IR, SLVT share, and the DRC markers inside the engines' SRAMs, which stand in for the sign-off command there |
| `make shift_sim`, `make capture_sim`, `make scan_map` | the shift flush and the load, capture and unload simulations, and the chain and phase map |
| `make engine_check`, `make array_check_floorplan` | the placed levels held to the floorplan and scan targets |
| `make engine_eqcheck`, `make array_eqcheck` | equivalence of the engine's synthesized, placed and routed netlists, and of the top's synthesized and routed netlists, with the RTL |
| `make four_state` | the four-state simulation of the reset and register runs |
| `make model` | the Murphi models of the return tracker and the page-table cache |
| `python3 scripts/return_queue_model.py` | the queue model that sizes the return buffers |

