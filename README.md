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

Both levels meet their timing, drop and electrical limits in all three modes. The engine is signed off:
its whole run on run H16 (H15's engine, unchanged) gives **SIGNOFF PASS**. The top is **not signed off**:
its whole run on H16, on 422b7e9, ends with **SIGNOFF OPEN**, 28 checks passed, the constraint
audits (clocks, sdc, constrained, exceptions) among them, and its DRC ended. Its one open item is the DRC's rule
M4.W.3, 3,599 markers, all on the SRAMs' supply pins inside the engines, which sign-off's DRC reads as
drawn metal at the top; it is listed as a `tool:` row, and `make check_drc_sram` stands in for it
([Top sign-off runs](runs/top_signoff.rst), Run H16). That run wrote the top's figures to
[runs/signoff.csv](runs/signoff.csv) with `--record`, and a second whole run on the same layout, which
compared them, ends the same way with 29 checks passed, `record` (20 of 20 figures) among them. H16 lays out the top again after
H15 had lost setup (-36.5 ps), the functional drop (VDD 1.61%) and one slew pin to the RTL repairs, each at
its cause: the read routers' slot banks are gated by the lowest free slot alone, so the edge register's
valid bit no longer reaches the slot clock gates' enables from the west edge, and the slot select is
registered in four copies, each driving a quarter of the read mux; the edge column west of engines 0 and
4 gets a second M5 pair; the test ECO repairs every net within 85% of the slew limit, since the layout
tool's extraction reads 8 to 12% less capacitance than sign-off's; and the port ECO stage's last session
takes every register under 12 ps of setup, with hold cells wherever 25 ps of setup room allows them.
The `tool:` row for the SRAMs' M4 pins in the top's DRC, the layout tool's own setup figure (its final
report, with both corners in one session, reads the input ports' paths 30 to 40 ps worse than sign-off)
and the routed top's equivalence proof are listed in [signoff/pending](signoff/pending) with their causes.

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
After H15 the read routers' slot banks take their clock whenever the slot is the lowest free one, and
the slot select is registered in four copies (72 flops more), for the top's setup; no port or register of
the interface changes, and the bench's twelve runs pass on it.

The figures come from run H16 unless a row says otherwise: synthesis to GDS of both levels by
`make array_gds` at four threads on b281d1d (the engine's layout is H15's, which the flow rebuilds byte for
byte), the engine's whole sign-off run started on the RTL of e079c23, the
top's whole run on 422b7e9 (the same layout and pending list as b281d1d; the later commits change only
records and documents), and the own checks named in the rows.
H16a and trial H16b are recorded in [runs/runs.rst](runs/runs.rst) and in Run H16 of the top's sign-off
record. Two trials remain options of the flow and are not the default: a second supply grid
(`ARRAY_GRID = pin_pitch`, run H10) and the spine tree (`ARRAY_CLOCK = clock_spine`);
`ARRAY_SCAN_REORDER = 0` keeps the placement's scan stitching.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput at a 90% hit rate, at least 80% of 128 B a cycle | 97.47% (96.41% in the workload's full-rate window) | bench `+test=workload` in the sign-off runs on H16's RTL |
| Hit rate of that phase, at most 90% | 90% | same run, from the PTC_HITS and PTC_MISSES registers |
| Bench, twelve runs | 12 of 12 pass at both levels | whole runs on H16 |
| Mutants, at least 85% over all modules and 70% of the control-logic draw | engine 26 of 30 and 18 of 20; top 26 of 30 and 20 of 20 | the engine's whole run on H16; the top's whole run on H16 |
| Coverage, 90% of lines and branches | engine 98.8% of lines and 97.9% of branches; top 99.1% and 98.5% | same runs |
| Engine cells, about 36,000 | 37,029 synthesized, 53,665 routed | H16 (H15's engine) |
| Top cells, locked limit 56,000 (1.5 times allowed) | 78,581 synthesized (sign-off's count, engines aside), 140,852 routed | H16 |
| Die area, at most 19,000 um2 (engine) and 250,000 um2 (top) | 18,801 um2 and 248,158 um2, the outlines frozen with the RTL | H16 |
| Engine sign-off, all three modes | **SIGNOFF PASS**, 29 checks in all three modes with none listed: slack +39.3 ps setup, +9.1 ps hold; drop 0.45% and 0.67% against 0.8%; mutants 26 of 30 and 18 of 20; gatesim 24 of 24; DRC 0 markers | engine's whole run on H16 |
| Top sign-off, all three modes | **SIGNOFF OPEN**: 28 checks pass, among them slack, electrical, ir, power, lvs, gatesim 24 of 24, mutants, routing, clocks, sdc, constrained, exceptions, levels and goals; open: drc, only the listed `tool:` row for rule M4.W.3; record written with `--record` there, and passed (20 of 20) in a second whole run | top's whole runs on H16 (422b7e9 and 187f111), [runs/top_signoff.rst](runs/top_signoff.rst) |
| Top setup at the slow corner | met: +11.5 ps in `func`, +12.9 ps in `capture`, +99.6 ps in `shift`, at a read request slice register behind `axi1_arready` (H15 missed by 36.5 ps, H14 by 0.24 ps) | H16 |
| Top hold at the fast corner | met: +0.7 ps in `func` and `capture` at a read request slice register behind `axi1_arready`, +10.2 ps in `shift` (H15 +8.7 ps, H14 +7.3 ps; see the weaknesses below) | H16 |
| Functional IR drop, 1.6% a rail | met: VDD 1.46% at `u_engine_3`'s supply node and VSS 1.52% at `u_engine_4`'s; the top's own cells at most 1.32% and 1.34%, in the spine, and the west edge column 0.60% and 0.61% (H15: VDD 1.61%, listed; H14: 1.46% and 1.53%) | whole run on H16, with the engine's power from its own run on the same GDS |
| Top router markers and DRC | 0 router markers; the sign-off DRC finds only rule M4.W.3 (3,599 markers), all on the SRAMs' supply pins inside the engines (`make check_drc_sram` stands in; the `tool:` row) | whole run on H16 |
| Scan chains at most 1,000 flops, within 5% | 160 chains of 997 to 999, 120 lockup latches | [doc/generated/scan_chains.csv](doc/generated/scan_chains.csv), traced from H16's netlists |
| Shift simulation and load-capture-unload | pass on the routed netlists of both levels | `make shift_sim`, `make capture_sim`, H16 |
| `scan_en` sampled by one register | the pin reaches only the first stage of the clock unit's synchronizer | `make check_scan_en` on H16's routed netlist |
| Flat timing across both levels | met in every mode: setup +0.4 ps (slow) at a read request slice register behind `axi1_arready`, hold +1.2 ps (fast) at another (H15: setup -26.3 ps, listed; H14: -3.4 ps) | `make checks`, H16 |
| Port-register skew, at most 120 ps | 96.8 ps at the slow corner | H16 |
| Shift drop, 3.0% in all | 0.40% at the worst engine (0.50% over the top) | `make check_shift_ir`, H16 |
| SLVT at most 28% of cells | engine 1.3%, top 14.7% | H16 |
| Insertion delay to the port budgets' reference | 725.3 ps at SS (725.2 ps in `shift`) and 435.7 ps at FF | `make clock_insertion`, H16 |

Open items and their figures are listed in [signoff/pending](signoff/pending). The table of runs is
[runs/runs.rst](runs/runs.rst).

Known weaknesses that no check lists yet:

- The transmit slice is placed freely and stands about 120 um from its pins on average: a box beside the
  east pins overflowed the placement's route estimate by 13,000 to 38,000 tracks, since the slice's own
  wires take the horizontal tracks that the 1,392 pin wires leave. `tx_ready` still reaches only the
  slice, but its outputs leave a register that stands away from the pins.
- The top's registers stand about 97 ps apart at the slow corner on H16 (96.8 ps by the own check)
  against the plan's aim of 50 ps, and the clock gates stand well up the tree from their registers: the
  read routers' slot gates about 250 ps. Their enables now come from the free-slot registers beside them
  and meet setup (+14.4 ps at worst on H16), but any enable that comes from far away would miss again.
- The read request slices' `arready` inputs leave a window of only some 25 to 30 ps between setup at SS
  and hold at FF, since each output register's enable path is its own hold path. H16 leaves hold +0.7 ps
  and setup +11.5 ps on them at sign-off (flat +1.2 ps and +0.4 ps), where H14 and H15 had +7.3 ps and
  +8.7 ps of hold while missing setup; a second, smaller hold cell (trial H16b) gave +5.3 ps of hold but
  -7.4 ps of flat setup. Any change of those paths can break either.
- The layout is sensitive to small netlist changes: the repaired RTL, on the same floorplan and flow,
  placed and clocked differently from H14 and took setup from -0.24 ps to -36.5 ps at sign-off; H16
  mends those paths at their causes, but placement and tree still vary by tens of picoseconds between
  netlists.
- A read router clocks the bank of its lowest free slot in every cycle, beat or no beat, so an idle router
  still clocks 519 flops a cycle; the power check passes with it.
- The west strip's extra M5 pairs, and the edge column's, are copies of the grid's own pairs, drawn by the
  placement stage after the grid generator has run, so the grid generator's own checks never saw them;
  sign-off's grid, lvs and ir checks pass on H16.
- The port ECO stage's third session estimates what an SLVT swap costs fast hold from the slow delay
  (15% of it), and sizes a gate before its wires are routed again.
- The layout tool's extraction reads 8 to 12% less capacitance than the sign-off command's on the same
  routed top and the top's clock latency about 30 ps shorter at the slow corner, so the flow's repair
  works on figures a few picoseconds apart from sign-off, and its final report, with both corners loaded
  in one session, reads the input ports' paths 30 to 40 ps worse than sign-off (-23.7 ps against
  +11.5 ps on H16; listed). The port ECO stage times each corner alone, as sign-off does, and still reads
  the read request slices' hold about 1.5 ps better than sign-off.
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
  full-rate window started 1933.6 ns against 1942.5 ns); every run passes on both, and H15's and H16's
  were not compared.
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

