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

The engine is signed off: its whole run on run H15's engine gives **SIGNOFF PASS** in all three modes.
The top is **not signed off**. Run H15 lays out both levels again on the RTL repaired after H14 (below),
on the outline frozen with the RTL, with the top's scan segments dealt out by clock leaf after the
clock tree and the port ECO stage's last session taking every register still short of setup. The
repaired netlist placed and clocked differently from H14's on the same floorplan and flow, and the
top's whole run on H15 misses setup by 36.5 ps in `func` and `capture` at 45 endpoints, the
functional drop by 0.01% on VDD at a west-edge input buffer, and the slew limit at one pin of the
scan enable net by 2.8 ps, and its DRC did not end. These misses, the `tool:` row for the SRAMs' M4
pins in the top's DRC, the
flat setup rows of the project's own check and the layout tool's own setup figures are listed in
[signoff/pending](signoff/pending) with their causes ([Top sign-off runs](runs/top_signoff.rst), Run H15).
H14, the last layout of the earlier RTL, missed setup by 0.24 ps at one register and met the drop.

The RTL was frozen at b99c001 and changed after it for these reasons: the top's setup misses on the
`axi*_arready` paths in the whole run on H7 (review item A1), the interface's rule of one read per ID,
which the engines' page-list fetch broke, ports that showed their start values for the first edges
after power-up, the page-list lines of one engine that waited a read latency each behind that rule
(review row B11), and, after H14, five faults against the interface and the requirements. Each AXI4
read port, the completion port and the transmit port end in a two-entry register slice, and every port
stops at the first edge at which its reset pin is sampled low, from any start state
([runs/top_port_slices.rst](runs/top_port_slices.rst)). A slice's ready input reaches only its output
register's load enable. An engine's page-list ID may carry up to two single-beat reads a context,
returned in order, and every other ID one read at a time ([doc/interface.rst](doc/interface.rst)).
Since H14 each data burst's head index and each walk's page-table line come from one value of
`NUM_HEADS` and `PT_BASE`, `STATUS` bit 0 stays 1 until every engine's sweep flag shows the
`INVALIDATE` pulse's arrival, the clock unit takes `scan_en` through a two-stage synchronizer so that
every sequencer register acts on one value (`make check_scan_en` holds the routed netlist to it), and
the packer's assertion states what it guarantees, that a beat leaves only within its context's current
page. The bench runs `+test=resets,heads_change`, `+test=errors,base_change`,
`+test=registers,sweep_status`, `+test=pages,page_wait` and the period rule in `+test=scan` each fail on
the RTL before these repairs and pass after them.

The figures come from run H15 unless a row says otherwise: synthesis to GDS of both levels by
`make array_gds` at four threads on 09cb230, which a clean clone of 14acbdf repeats byte for byte at both
levels (its test command passed 18 of 18 in 58 minutes), the engine's whole sign-off run on the
checkout of 524ab77 (the inputs of 09cb230), the top's whole run started on 09cb230 and stopped before
its DRC ended, and `--only` runs on 0e457cf for the rows that say so. H15a, H15b and the trials
beside them are recorded in [runs/runs.rst](runs/runs.rst) and in Run H15 of the top's sign-off record.
Two trials remain options of the flow and are not the default: a second supply grid
(`ARRAY_GRID = pin_pitch`, run H10) and the spine tree (`ARRAY_CLOCK = clock_spine`);
`ARRAY_SCAN_REORDER = 0` keeps the placement's scan stitching.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput at a 90% hit rate, at least 80% of 128 B a cycle | 97.47% (96.41% in the workload's full-rate window) | bench `+test=workload` in the sign-off runs on H15's RTL |
| Hit rate of that phase, at most 90% | 90% | same run, from the PTC_HITS and PTC_MISSES registers |
| Bench, twelve runs | 12 of 12 pass at both levels | whole runs on H15 |
| Mutants, at least 85% over all modules and 70% of the control-logic draw | engine 26 of 30 and 18 of 20; top 26 of 30 and 20 of 20 | the engine's whole run and its function checks again on 0e457cf; the top's in the test command's function run on 14acbdf |
| Coverage, 90% of lines and branches | engine 98.8% of lines and 97.9% of branches; top 99.1% and 98.5% | same runs |
| Engine cells, about 36,000 | 37,029 synthesized, 53,665 routed | H15 |
| Top cells, locked limit 56,000 (1.5 times allowed) | 78,452 synthesized, 140,853 routed | H15 |
| Die area, at most 19,000 um2 (engine) and 250,000 um2 (top) | 18,801 um2 and 248,158 um2, the outlines frozen with the RTL | H15 |
| Engine sign-off, all three modes | **SIGNOFF PASS**, 28 checks in all three modes with none listed: slack +39.3 ps setup, +9.1 ps hold; drop 0.45% and 0.67% against 0.8%; mutants 26 of 30 and 18 of 20; gatesim 24 of 24; DRC 0 markers | engine's whole run on H15 |
| Top sign-off, all three modes | pass on H15: lock, size, design, structure, placement, crossings, equiv, grid, coverage, rtl, bench, macros, power, parasitics, corners, lvs, and gatesim 24 of 24 on the testbench of 0e457cf (23 of 24 in the whole run on the testbench before it, which enabled its host memory before the reset that ends the scan run). Open on listed items: slack (setup below), ir (VDD), electrical (one slew pin). Not ended: drc, stopped twice for the machine's time and memory, so the `tool:` row for rule M4.W.3 rests on H14a's DRC; clocks, sdc, constrained, exceptions and levels, started again in a run of their own with routing, which passes there, had not ended when these figures were written. Not judged: goals, record (they need a whole run that ends) | top's whole run on H15, [runs/top_signoff.rst](runs/top_signoff.rst) |
| Top setup at the slow corner | -36.5 ps in `func` and `capture` at 45 of 86,369 endpoints, 255 ps in all (listed): the read router's bus register `bus_beat[94]`, 21 slot clock gate enables, six read request slice registers and 15 transmit slice words; +132.3 ps in `shift`. H14 missed by 0.24 ps | H15 |
| Top hold at the fast corner | met: +8.7 ps in every mode | H15 |
| Functional IR drop, 1.6% a rail | VDD 1.61% at an input buffer on the west edge beside the spine's south corner (`input135`, listed), VSS 1.56%; H14 met 1.46% and 1.53% | whole run on H15, with the engine's power from its own run on the same GDS |
| Top router markers and DRC | 0 router markers; the sign-off DRC did not end on H15. On H14a it found only rule M4.W.3 (4,387 markers), all on the SRAMs' supply pins inside the engines (`make check_drc_sram` stands in; the `tool:` row) | H15, H14a |
| Scan chains at most 1,000 flops, within 5% | 160 chains of 997 to 999, 120 lockup latches | [doc/generated/scan_chains.csv](doc/generated/scan_chains.csv), traced from H15's netlists |
| Shift simulation and load-capture-unload | pass on the routed netlists of both levels | `make shift_sim`, `make capture_sim`, H15 |
| `scan_en` sampled by one register | the pin reaches only the first stage of the clock unit's synchronizer | `make check_scan_en` on H15's routed netlist |
| Flat timing across both levels | setup -26.3 ps in `func` and `capture`, TNS -250 ps, on the paths that sign-off reads short (listed); hold met in every mode (+11.2 ps slow, +6.0 ps fast) | `make checks`, H15 |
| Port-register skew, at most 120 ps | 96.9 ps at the slow corner | H15 |
| Shift drop, 3.0% in all | 0.40% at the worst engine (0.55% over the top) | `make check_shift_ir`, H15 |
| SLVT at most 28% of cells | engine 1.3%, top 19.7% | H15 |
| Insertion delay to the port budgets' reference | 734.1 ps at SS and 436.2 ps at FF in every mode | `make clock_insertion`, H15 |

Open items and their figures are listed in [signoff/pending](signoff/pending). The table of runs is
[runs/runs.rst](runs/runs.rst).

Known weaknesses that no check lists yet:

- The transmit slice is placed freely and stands about 120 um from its pins on average: a box beside the
  east pins overflowed the placement's route estimate by 13,000 to 38,000 tracks, since the slice's own
  wires take the horizontal tracks that the 1,392 pin wires leave. `tx_ready` still reaches only the
  slice, but its outputs leave a register that stands away from the pins.
- The top's registers stand about 97 ps apart at the slow corner on H15 (156 ps by the tree builder's own
  count, derates included) against the plan's aim of 50 ps. Dealing the scan segments out by clock leaf
  after the tree cut the hold buffers behind it from 60,528 to 12,107, but the clock gates of the read
  routers' slots stand about 330 ps up the tree from the registers that drive their enables, and those
  enables miss setup (listed).
- The layout is sensitive to small netlist changes: the repaired RTL, on the same floorplan and flow,
  placed and clocked differently from H14 and took setup from -0.24 ps to -36.5 ps at sign-off.
- The west strip's extra M5 pairs are copies of the grid's own pairs, drawn by the placement stage
  after the grid generator has run, so the grid generator's own checks never saw them; sign-off's grid,
  lvs checks pass on H15, and its ir check passes on VSS and misses VDD by 0.01% at an input buffer on
  the west edge beside the spine's south corner.
- The port ECO stage's third session estimates what an SLVT swap costs fast hold from the slow delay
  (15% of it), and sizes a gate before its wires are routed again; on H15 the layout tool read -26.3 ps
  after it where sign-off reads -36.5 ps.
- The layout tool's extraction reads 8 to 12% less capacitance than the sign-off command's on the same
  routed top and the top's clock latency about 30 ps shorter at the slow corner, so the flow's repair
  works on figures a few picoseconds apart from sign-off. The port ECO stage times each corner alone, as
  sign-off does, and still reads the read data hold paths about 3 ps better than sign-off, so its 5 ps
  margin leaves sign-off's hold at +2.6 ps.
- Engine 7's packer mutant (an empty flag read from the wrong stored entry) is caught by one run,
  `+test=engines` seed 2, where each engine holds one beat beside an empty marker; the backpressure run
  reaches that case only by chance. Of the top's four surviving mutants, one changes write data bits
  that no engine register reads, and the port-clear mutant shows only for a reset pulse shorter than the
  interface's 16-cycle minimum.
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
- The routed netlist of the engine was not cycle-identical to its RTL in the bench on H12 (the workload's
  full-rate window started 1933.6 ns against 1942.5 ns); every run passes on both, and H15's was not
  compared.
- `PT_BASE` is written in two registers, so walks between the two writes of a change of both halves use
  a value of neither; the interface has software change it only while `STATUS` bits 15:8 are 0.
- `STATUS` bit 0's pending count assumes that an engine's sweep flag follows the pulse by two cycles;
  only the bench's `sweep_status` scenario, which sweeps the second `INVALIDATE` over 244 to 272
  cycles, checks it.
- The bench catches the packer's old page assertion only by the assertion itself, since that RTL held
  the beat correctly; the one-context engine (`CONTEXTS = 1`) was run on the `heads_change` scenario
  only in a copy of the bench, which cannot set it.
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
| `make ci` | the test command: lock, design, bench and coverage of the sign-off command at both levels and the top's mutants, both levels through detailed routing with their router markers and routed slack held to the pending list, the floorplan and scan checks, the `scan_en` structure of the routed top and the check's refusal of a bad case, early sign-off, and equivalence of the engine's synthesized, placed and routed netlists and of the top's synthesized netlist; it closes with a line `N passed, N failed` |
| `make engine_views`, `make engine_gds` | the engine to its routed database, its LEF and Liberty views at SS, TT and FF, and its GDS |
| `make array_place` | top synthesis (engines as black boxes), floorplan, placement and scan stitching |
| `make array_clock`, `make array_global_route`, `make array_route`, `make array_final`, `make array_gds` | the top's clock tree (`ARRAY_CLOCK=clock_spine` for the tree along the spine), global route with repair, detailed route, final database and merged GDS; the final stage follows the ECO stages `array_eco_route`, `array_eco_test`, `array_eco_scan` and `array_eco_ports` |
| `make views` | the hand-off views of both levels in `build/handoff`, listed with their sizes in its `manifest.tsv`; `HANDOFF_ENGINE_DIR` and `HANDOFF_ARRAY_DIR` name another build's layouts, which are then read in place and never rebuilt |
| `make signoff` | both levels to GDS, the sign-off command on the engine and then the top, and the own checks |
| `make checks` | the own checks: flat timing, port-register skew, shift and functional IR, SLVT share, the DRC markers inside the engines' SRAMs, which stand in for the sign-off command there, and `scan_en` reaching one register (`make check_scan_en`) |
| `make clock_insertion` | the top's insertion delay from the `clk` pin to the mean clock arrival at its registers, in each mode and corner, with the sign-off command's parasitics |
| `make shift_sim`, `make capture_sim`, `make scan_map` | the shift flush and the load, capture and unload simulations, and the chain and phase map |
| `make engine_check`, `make array_check_floorplan` | the placed levels held to the floorplan and scan targets |
| `make engine_eqcheck`, `make array_eqcheck` | equivalence of the engine's synthesized, placed and routed netlists, and of the top's synthesized and routed netlists, with the RTL |
| `make four_state` | the four-state simulation of the reset and register runs |
| `make model` | the Murphi models of the return tracker and the page-table cache |
| `python3 scripts/return_queue_model.py` | the queue model that sizes the return buffers |

