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

The design is **not signed off**. The engine's third whole sign-off run ended SIGNOFF PASS on its
layout of 63f8372 ([runs/engine_route.rst](runs/engine_route.rst)); its RTL and layout have not changed
since, but the shared testbench has, and on the current testbench the engine's bench and coverage checks
are open on the same listed miss as the top's. The top has whole sign-off runs on H6 and H7, and most checks
have run on H9 in `--only` runs (`routing`, `clocks`, `sdc`, `constrained`, `exceptions` and `goals` had not
ended when this was written), with the open items listed below and in [signoff/pending](signoff/pending).

The RTL was frozen at b99c001 and changed after it for three reasons: the top's setup misses on the
`axi*_arready` paths in the whole run on H7 (review item A1), the interface's rule of one read per ID,
which the engines' page-list fetch broke, and ports that showed their start values for the first edges
after power-up. The testbench was changed first and failed on the RTL of b99c001, and the change was
reviewed against the requirements before it landed (rows B1 to B10 of the review table). Each AXI4 read
port, the completion port and the transmit port now end in a two-entry register slice, the read arbiters
hold each engine's page-list reads to one in flight, and every port stops at the first edge at which its
reset pin is sampled low, from any start state ([runs/top_port_slices.rst](runs/top_port_slices.rst)).
Since 49750b0 a slice's ready input reaches only its output register's load enable. The engine's RTL is
unchanged.

The top's figures come from run H9 unless a row says otherwise: the RTL and layout scripts of b489fd4
(the flow is the same at the final commit, whose options are off by default), the engine views and GDS
of 63f8372, synthesis to GDS by `make array_gds` at four threads. A clean clone of be94028 repeated it
through detailed routing in the test command (15 of 15, routed setup +3.1 ps). Against H8, H9 clocks
the phase gates' enable registers early, holds every port buffer from placement on, and takes the
slices' ready inputs out of their data selects ([Top sign-off runs](runs/top_signoff.rst), Run H9).
Two trials are options of the flow and not the default: a second supply grid (`ARRAY_GRID = pin_pitch`,
run H10) and a scan reorder after the tree (`ARRAY_SCAN_REORDER = 1`,
[Spine clock tree](runs/top_clock_spine.rst)), beside the earlier spine tree (`ARRAY_CLOCK = clock_spine`).

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput at a 90% hit rate, at least 80% of 128 B a cycle | 93.82% | bench `+test=workload` on the RTL of 49750b0 |
| Hit rate of that phase, at most 90% | 90% | same run, from the PTC_HITS and PTC_MISSES registers |
| Bench, fifteen runs | 14 of 15 pass: `+test=reset_min` seed 3 stops on the engine packer's page read-ahead assertion (listed). The packer waits correctly for the late page, and the plan asks that the engine add no bubble of its own, so the assertion stays | `--only` function checks on 49750b0 |
| Mutants, at least 85% over all modules and 70% of the control-logic draw | top 26 of 30 (86.7%), control 20 of 20; engine 26 of 30 and 18 of 20 on its unchanged RTL with the earlier testbench | `--only mutants` on 49750b0; engine's third whole run |
| Coverage, 90% of lines and branches | not measured on the current testbench, since one run fails; engine 98.8% and 97.9%, top 99.2% and 98.6% before the change | H9; engine's third whole run and H7 |
| Engine cells, about 36,000 | 37,031 synthesized, 54,365 routed | [runs/first_synthesis.rst](runs/first_synthesis.rst), [runs/engine_route.rst](runs/engine_route.rst) |
| Top cells, locked limit 56,000 (1.5 times allowed) | 78,508 synthesized, 220,193 routed (247,979 on H8) | H9 |
| Die area, at most 19,000 um2 (engine) and 250,000 um2 (top) | 18,801 um2 and 248,158 um2 | engine's layout, H9 |
| Engine whole sign-off, all three modes | SIGNOFF PASS, 27 checks, before the testbench change | engine's third whole run, checkout of 224ded6 |
| Top sign-off, all three modes | pass: size, structure, equiv, rtl, placement, grid, macros, crossings, parasitics, power, corners, electrical (every port buffered), lvs, design, mutants. Open on listed items: bench, coverage, gatesim (the page read-ahead assertion), drc (rule M4.W.3 alone, the `tool:` row). Fail: slack (setup, below) and ir (below). Not ended when recorded: routing, lvs, clocks, sdc, constrained, exceptions, goals | `--only` runs on H9, [runs/top_signoff.rst](runs/top_signoff.rst) |
| Top setup at the slow corner | -9.8 ps in `func` and `capture` (277 of 86,394 endpoints, 0.76 ns in all; -23.8 ps on H8), on AXI4 read data inputs into the return routers' edge registers through hold buffers; `shift` met by 118 ps (-18.1 ps on H8) | H9 |
| Top hold at the fast corner | met in every mode, by 7.8 ps at worst | H9 |
| Functional IR drop, 1.6% a rail | 1.78% (VDD) and 1.88% (VSS) at the engines' feed nodes; 1.87% and 1.76% with the second grid (H10). With the engine's own 0.50% and 0.62% the levels add to 2.28% and 2.50% (H9) and 2.37% and 2.38% (H10) against the plan's 2.4% | `--only ir` on H9 and H10 |
| Top router markers and DRC | 0 router markers; DRC on 515 windows finds only rule M4.W.3 (2,818 markers), all on the SRAMs' supply pins inside the engines (`make check_drc_sram` stands in) | H9 |
| Scan chains at most 1,000 flops, within 5% | 160 chains of 998 to 1,000, 120 lockup latches | [doc/generated/scan_chains.csv](doc/generated/scan_chains.csv), traced from H9's netlists |
| Shift simulation and load-capture-unload | pass on the routed netlists of both levels | `make shift_sim`, `make capture_sim`, H9 |
| Flat timing across both levels | setup -7.2 ps in `func` and `capture` on the same read data inputs; `shift` met; hold met in every mode (+9.1 ps) | `make checks`, H9 |
| Port-register skew, at most 120 ps | 108.1 ps at the slow corner (122.7 ps on H8) | same |
| Shift drop, 3.0% in all | 0.58% at the worst engine | same |
| SLVT at most 28% of cells | engine 0.9%, top 8.6% | same |

Open items and their figures are listed in [signoff/pending](signoff/pending). The table of runs is
[runs/runs.rst](runs/runs.rst).

Known weaknesses that no check lists yet:

- The transmit slice is placed freely and stands about 120 um from its pins on average: a box beside the
  east pins overflowed the placement's route estimate by 13,000 to 38,000 tracks, since the slice's own
  wires take the horizontal tracks that the 1,392 pin wires leave. `tx_ready` still reaches only the
  slice, but its outputs leave a register that stands away from the pins.
- The routed top holds 100,939 hold buffers (124,239 on H8). Most sit on shift hops (Q to SI, timed in
  every mode since the scan flop's library checks SI without a condition) between flops whose clock paths
  share nothing for the last 110 to 120 ps. The scan reorder option cuts them by 70% on H8's tree but cost
  20 ps of setup at global route, and the spine tree cut 16% but cost setup too, so the builder's tree
  stays the default, and the top's registers stand about 80 ps apart against the plan's aim of 50 ps.
- The functional drop misses 1.6% at the nodes where the analysis feeds each engine copy's current into
  its M6 pins. Two grids above the pins (the M7 band, then H10's grid) left it near 1.8%. The share in
  the engine's own M6 pins and in M8 and M9 spreading to the farther bump remains, and a wider M8 and M9
  mesh or a bump pattern with both rails nearer each engine centre is the next attempt.
- The AXI4 read data inputs need hold buffers because the return routers' edge registers are clocked
  late against the budget's reference register at the fast corner, which costs the setup miss above.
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

