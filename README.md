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

The design is **not signed off**. The RTL is frozen at b99c001: a later change to `rtl/` needs a reason
from a report, a review finding or a failing test, and none has been made since. Both levels are routed
and have a GDS. The engine routes clean and the top routes with no router marker, and both are
extracted. The top still misses setup at the slow corner on its AXI read ports and transmit lanes.

The top's figures come from two runs of the same netlist (synthesis of the RTL at b99c001, engine views
of 63f8372). Run H2 was built with the scripts of e69f721 and has the interrupted sign-off run below; it ended
with one router marker at the corner of `u_engine_4`. Run H5 was built with the scripts of 902b866, which
add a halo that keeps the spine's M6 strap ends off the engines, and routes with none; it has the
partial sign-off run named below. [Top routing after the spread placement](runs/top_spread.rst) records
both.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput at a 90% hit rate, at least 80% of 128 B a cycle | 97.16% | bench `+test=workload` of the testbench at 2231736, RTL of b99c001 (engine's second whole run) |
| Hit rate of that phase, at most 90% | 90% | same run, from the PTC_HITS and PTC_MISSES registers |
| Bench, twelve runs | 15 of 15 items pass | top run on H2, engine whole run, CI trial of 3544f5b |
| Mutants, at least 85% over all modules and 70% of the control-logic draw | 26 of 30 (86.7%), control logic 20 of 20 | CI trial of 3544f5b |
| Coverage, 90% of lines and branches | engine 98.8% of lines, 97.9% of branches; top not measured, since its run did not reach the check | engine's second whole run |
| Engine cells, about 36,000 | 37,031 synthesized, 54,365 routed | [runs/first_synthesis.rst](runs/first_synthesis.rst), [runs/engine_route.rst](runs/engine_route.rst) |
| Top cells, locked limit 56,000 (1.5 times allowed) | 65,764 synthesized, 177,262 routed (H2), 181,073 (H5) | [runs/top_spread.rst](runs/top_spread.rst) |
| Engine whole sign-off, all three modes | 26 checks pass; gatesim and record failed only on their own pending rows, which were then removed; not repeated | [runs/engine_route.rst](runs/engine_route.rst), at 2231736 |
| Top whole sign-off, all three modes | not ended: 11 checks passed and crossings failed (since listed, and passed on H5) before the run was stopped by the out-of-memory killer | [runs/top_spread.rst](runs/top_spread.rst) |
| Top func setup at the slow corner | -51.2 ps (H2), -58.2 ps (H5) after the ECO; hold +10.0 and +8.1 ps at the fast corner | final reports |
| Top router markers | 1 (H2), 0 (H5) | route and ECO stages |
| Scan chains at most 1,000 flops, within 5% | 160 chains of 970 to 972, 120 lockup latches | [doc/generated/scan_chains.csv](doc/generated/scan_chains.csv) |
| Shift simulation and load-capture-unload | pass on the routed netlists of both levels (H2) | `make shift_sim`, `make capture_sim` |
| Flat timing across both levels | setup -62.1 ps in `func` and `capture`, +22.1 ps in `shift` at the slow corner; hold met | [runs/own_checks.rst](runs/own_checks.rst), H2 |
| Port-register skew, at most 120 ps | 81.0 ps | same |
| Shift drop, 3.0% in all | 1.04% at the worst engine | same |
| SLVT at most 28% of cells | engine 0.9%, top 10.8% | same |

Open items and their figures are listed in [signoff/pending](signoff/pending). The table of runs is
[runs/runs.rst](runs/runs.rst).

Known weaknesses that no check lists yet:

- No whole sign-off run of the top has ended. The run on H2 was stopped by the out-of-memory killer after
  the checks listed in its record, while other runs shared the machine, so mutants, gate-level
  simulation, coverage, routing, DRC, parasitics, timing, electrical, IR and levels of the top are not
  judged by the sign-off command. The top's timing figures above come from the flow and the own flat
  timing check.
- The read ports' address registers stand about 350 um from their pins, and the `arready` and `tx_ready`
  load selects miss their port budgets by up to 62 ps in flat timing. Boxes that keep the port registers
  beside their pins made the global-route slack worse (Top routing after the spread placement); the
  review's proposal is a register slice at each port (A1 in the review table).
- The top's clock tree puts its registers 135 ps apart by the timer, against a 25 ps target, and about
  25,000 shift paths between store registers need hold buffers.
- The routed netlist of the engine is not cycle-identical to its RTL in the bench (the workload's
  full-rate window starts 1933.6 ns against 1942.5 ns); every run passes on both.
- No output is judged in the first four core edges (five for the lite ports) after power-up, while the
  clock unit's registers, which have no reset, settle.
- The packer's page read-ahead assertion fires in `+test=pages` on seed 29 of 44, on a page-list read that
  waited behind data on a saturated port; the specification bounds no page-list latency.
- The interface says the array issues a new read on an ID only after the last beat of the previous one, but
  the page-list fetch has two reads on ID 14 in flight.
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
| `make ci` | the test command: lock, design, bench and mutants of the sign-off command, the engine to its routed views and the top through placement, the floorplan and scan checks, early sign-off and equivalence; it closes with a line `N passed, N failed` |
| `make engine_views`, `make engine_gds` | the engine to its routed database, its LEF and Liberty views at SS, TT and FF, and its GDS |
| `make array_place` | top synthesis (engines as black boxes), floorplan, placement and scan stitching |
| `make array_clock`, `make array_global_route`, `make array_route`, `make array_final`, `make array_gds` | the top's clock tree, global route with repair, detailed route, final database and merged GDS |
| `make views` | the hand-off views of both levels |
| `make signoff` | both levels to GDS, the sign-off command on the engine and then the top, and the own checks |
| `make checks` | the own checks: flat timing, port-register skew, shift and functional IR, SLVT share |
| `make shift_sim`, `make capture_sim`, `make scan_map` | the shift flush and the load, capture and unload simulations, and the chain and phase map |
| `make engine_check`, `make array_check_floorplan` | the placed levels held to the floorplan and scan targets |
| `make engine_eqcheck` | equivalence of the engine's synthesized and placed netlists with the RTL |
| `make four_state` | the four-state simulation of the reset and register runs |
| `make model` | the Murphi models of the return tracker and the page-table cache |
| `python3 scripts/return_queue_model.py` | the queue model that sizes the return buffers |

