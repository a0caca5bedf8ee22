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

The engine is signed off: its whole run on H12's engine, which H14 keeps, gives **SIGNOFF PASS** in all
three modes. The top is **not signed off**. Run H14 is H13 (H12's RTL and engine, with the port hold
ECO stage) with two changes at the layout stages: M5 pairs at half pitch and no cells at the edge in
the spine's west strip, drawn once the cells are placed, where H13's functional drop missed; and a
port ECO stage that also takes out hold buffers where setup is short and then swaps and sizes cells on
the paths still short, one corner a session as the sign-off command times them. On H14 the functional
drop meets 1.6% on both rails, hold is met in every mode, and ir, power, electrical, lvs and gatesim
pass. What stays open is listed below and in [signoff/pending](signoff/pending): setup in `func` and
`capture`, 0.24 ps short at one transmit slice register, the `tool:` row for the SRAMs' M4 pins in the
top's DRC, the flat setup rows of the project's own check, and the layout tool's own final hold figure.
The top's SDC audits and several layout checks were not run on H14, and `goals` and `record` need a
whole run, which was not made ([Top sign-off runs](runs/top_signoff.rst), Run H14).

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

The figures come from run H14 unless a row says otherwise: synthesis to GDS of both levels by
`make array_gds` at four threads on the checkout of the port stage's third session (59a60b9), which a
clean clone repeats byte for byte (its test command passed 16 of 16 in 80 minutes). H14a and H14b are the same flow before the port
stage's changes ([runs/runs.rst](runs/runs.rst)). Two trials remain options of the
flow and are not the default: a second supply grid (`ARRAY_GRID = pin_pitch`, run H10) and a scan reorder
after the tree (`ARRAY_SCAN_REORDER = 1`, [Spine clock tree](runs/top_clock_spine.rst)), beside the earlier
spine tree (`ARRAY_CLOCK = clock_spine`).

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput at a 90% hit rate, at least 80% of 128 B a cycle | 97.47% (93.82% with one page-list read in flight) | bench `+test=workload`, H12's RTL |
| Hit rate of that phase, at most 90% | 90% | same run, from the PTC_HITS and PTC_MISSES registers |
| Bench, fifteen runs | 15 of 15 pass at both levels | `--only` function checks, H13 |
| Mutants, at least 85% over all modules and 70% of the control-logic draw | top 26 of 30 and control logic passes, with `+test=engines` holding the lanes to one word in three so that engine 7's packer holds a beat beside an empty marker; the engine 26 of 30 and 18 of 20 | `--only mutants` on H13's testbench |
| Coverage, 90% of lines and branches | passes at both levels | `--only` function checks and the test command, H13's testbench |
| Engine cells, about 36,000 | 37,031 synthesized, 53,962 routed | [runs/first_synthesis.rst](runs/first_synthesis.rst), H12 |
| Top cells, locked limit 56,000 (1.5 times allowed) | 78,587 synthesized, 191,850 routed | H14 |
| Die area, at most 19,000 um2 (engine) and 250,000 um2 (top) | 18,801 um2 and 248,158 um2 | H14 |
| Engine sign-off, all three modes | **SIGNOFF PASS**, 28 checks in all three modes with none listed: slack +44.7 ps setup, +9.3 ps hold; drop 0.43% and 0.67% against 0.8%; mutants 26 of 30 and 18 of 20; gatesim 24 of 24 | engine's whole run on H12's engine, which H13 and H14 keep |
| Top sign-off, all three modes | pass on H14: ir, power (590.9 mW in the workload's full-rate window, each engine copy at its own run's 56.1 mW), electrical (every port buffered), lvs, gatesim. Open on listed items: slack (setup below), drc (rule M4.W.3 alone, the `tool:` row, run on H14a). Not run on H14: clocks, sdc, constrained, exceptions (their early runs on H14's placed top pass), routing, size, structure, equiv, rtl, placement, grid, macros, crossings, parasitics, corners, levels, which passed on H13. The function checks (design, bench, coverage, mutants) are H13's, on the same RTL and testbench. Not judged: goals, record (they need a whole run) | `--only` runs on H14, [runs/top_signoff.rst](runs/top_signoff.rst) |
| Top setup at the slow corner | -0.24 ps in `func` and `capture` at one register, `tx_ready` into `u_tx_slice.word[12]`, 1 of 86,378 endpoints (listed); +108.0 ps in `shift`. H13 met +12.1 ps | H14 |
| Top hold at the fast corner | met: +7.3 ps in every mode | H14 |
| Functional IR drop, 1.6% a rail | met: 1.46% (VDD) at `u_engine_3` and 1.53% (VSS) at `u_engine_4`; the west strip, 1.82% and 1.91% on H13, reads 1.00% and 1.14% at most | `--only ir` on H14, with the engine's power from its own run on the same GDS |
| Top router markers and DRC | 0 router markers; DRC on 515 windows of H14a finds only rule M4.W.3 (4,387 markers), all on the SRAMs' supply pins inside the engines (`make check_drc_sram` stands in; the `tool:` row); not run on H14's final GDS | H14a, H14 |
| Scan chains at most 1,000 flops, within 5% | 160 chains of 998 to 1,000, 120 lockup latches | [doc/generated/scan_chains.csv](doc/generated/scan_chains.csv), traced from H12's netlists and equal for H14's |
| Shift simulation and load-capture-unload | pass on the routed netlists of both levels | `make shift_sim`, `make capture_sim`, H14 |
| Flat timing across both levels | setup -3.4 ps in `func` and `capture` on `tx_ready` into the transmit slice and on three read data registers (listed; -22.7 ps on H13); hold met in every mode (+9.8 ps slow, +8.0 ps fast) | `make checks`, H14 |
| Port-register skew, at most 120 ps | 74.0 ps at the slow corner | H14 |
| Shift drop, 3.0% in all | 0.41% at the worst engine (0.53% over the top) | H14 |
| SLVT at most 28% of cells | engine 0.8%, top 9.2% | H14 |

Open items and their figures are listed in [signoff/pending](signoff/pending). The table of runs is
[runs/runs.rst](runs/runs.rst).

Known weaknesses that no check lists yet:

- The transmit slice is placed freely and stands about 120 um from its pins on average: a box beside the
  east pins overflowed the placement's route estimate by 13,000 to 38,000 tracks, since the slice's own
  wires take the horizontal tracks that the 1,392 pin wires leave. `tx_ready` still reaches only the
  slice, but its outputs leave a register that stands away from the pins.
- The routed top holds 100,880 hold buffers on H12 (124,239 on H8), and H13 adds 56 at the ports; H14's tree took fewer, and its port stage takes out 1,068. Most sit on shift hops (Q to SI, timed in
  every mode since the scan flop's library checks SI without a condition) between flops whose clock paths
  share nothing for the last 110 to 120 ps. The scan reorder option cuts them by 70% on H8's tree but cost
  20 ps of setup at global route, and the spine tree cut 16% but cost setup too, so the builder's tree
  stays the default, and the top's registers stand about 80 ps apart against the plan's aim of 50 ps.
- The west strip's extra M5 pairs are copies of the grid's own pairs, drawn by the placement stage
  after the grid generator has run, so the grid generator's own checks never saw them; sign-off's grid,
  lvs and ir checks pass on H14, and its DRC ran only on H14a.
- The port ECO stage's third session estimates what an SLVT swap costs fast hold from the slow delay
  (15% of it), and sizes a gate before its wires are routed again; its +0.9 ps at the worst register
  came out at -0.24 ps at sign-off.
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
| `make array_clock`, `make array_global_route`, `make array_route`, `make array_final`, `make array_gds` | the top's clock tree (`ARRAY_CLOCK=clock_spine` for the tree along the spine), global route with repair, detailed route, final database and merged GDS; the final stage follows the ECO stages `array_eco_route`, `array_eco_test`, `array_eco_scan` and `array_eco_ports` |
| `make views` | the hand-off views of both levels in `build/handoff`, listed with their sizes in its `manifest.tsv`; `HANDOFF_ENGINE_DIR` and `HANDOFF_ARRAY_DIR` name another build's layouts, which are then read in place and never rebuilt |
| `make signoff` | both levels to GDS, the sign-off command on the engine and then the top, and the own checks |
| `make checks` | the own checks: flat timing, port-register skew, shift and functional IR, SLVT share, and the DRC markers inside the engines' SRAMs, which stand in for the sign-off command there |
| `make shift_sim`, `make capture_sim`, `make scan_map` | the shift flush and the load, capture and unload simulations, and the chain and phase map |
| `make engine_check`, `make array_check_floorplan` | the placed levels held to the floorplan and scan targets |
| `make engine_eqcheck`, `make array_eqcheck` | equivalence of the engine's synthesized, placed and routed netlists, and of the top's synthesized and routed netlists, with the RTL |
| `make four_state` | the four-state simulation of the reset and register runs |
| `make model` | the Murphi models of the return tracker and the page-table cache |
| `python3 scripts/return_queue_model.py` | the queue model that sizes the return buffers |

