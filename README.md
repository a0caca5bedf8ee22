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

The design is **not signed off**, and the RTL is not frozen. The engine is routed clean and has a whole
sign-off run in all three modes, with two checks open. The top has a routed database and a GDS, but its detailed
route ended with router markers and opens, so its parasitics cannot be extracted and its timing is read on
global routes. The figures below name their run; the layout figures of the top come from the checkout of
7a5ab03 with the route scripts of cc8a973, and the engine's from 63f8372.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput at a 90% hit rate, at least 80% of 128 B a cycle | 96.48% | bench `+test=workload`, at b99c001 |
| Hit rate of that phase, at most 90% | 90.0% | same run, from the PTC_HITS and PTC_MISSES registers |
| Full-rate figure at 100% hits (no target) | 96.31%, window 1,944 to 3,424 ns | same run |
| Bench, twelve runs | 15 of 15 items pass | `signoff run --only bench` |
| Mutants, 26 of 30 over all modules and the control-logic draw | 26 of 30, control logic 20 of 20 | `signoff run --only mutants` |
| Engine cells, about 36,000 at the chosen `CONTEXTS` | 37,031 synthesized at `CONTEXTS` = 5, 54,365 routed | [runs/first_synthesis.rst](runs/first_synthesis.rst), [runs/engine_route.rst](runs/engine_route.rst) |
| Top cells, locked limit 56,000 (1.5 times allowed) | 65,764 synthesized, 165,883 routed | [runs/top_route.rst](runs/top_route.rst) |
| Engine sign-off, func setup / hold | +35.3 ps at SS / +9.4 ps at FF; DRC, LVS, routing, IR pass | [runs/engine_route.rst](runs/engine_route.rst) |
| Engine whole sign-off | FAIL: 26 checks pass, `gatesim` and `record` open | [signoff/pending](signoff/pending) |
| Top placed func setup, no worse than -37 ps | 0.0 ps with placement wires, -197.8 ps on global routes after repair | [runs/top_route.rst](runs/top_route.rst) |
| Top detailed route | 243,843 router markers after four iterations; 44,015 opens stop extraction | [runs/top_route.rst](runs/top_route.rst) |
| Scan chains at most 1,000 flops, within 5% | 160 chains of 970 to 972, 120 lockup latches | [runs/array_scan.rst](runs/array_scan.rst) |
| Shift simulation and load-capture-unload | pass on the placed netlists of both levels | `make shift_sim`, `make capture_sim` |
| SLVT at most 28% of cells | engine 0.9%, top 24.8% routed | final reports |
| Flat timing, port-register skew, shift IR | run on the placed top only | [runs/own_checks.rst](runs/own_checks.rst) |
| Top whole sign-off | not complete: a run on the routed top was stopped after 50 minutes with lock, design, size and placement passed | [runs/top_route.rst](runs/top_route.rst) |
| Coverage | not measured | needs a whole top run |

Open items and their figures are listed in [signoff/pending](signoff/pending). The table of runs is
[runs/runs.rst](runs/runs.rst).

Known weaknesses that no check lists yet:

- The top's detailed route does not converge: most markers are shorts and end-of-line spacing on M2 to M4
  in the spine and beside the engines' pin rows. The spine was raised to 108 um for it, which did not cure it.
- The top misses timing on global routes on the 1,376 transmit-lane registers behind `tx_ready`, the engines'
  upward hop registers, the read ports' edge registers and the west read requests.
- Every top-level figure from the sign-off command rests on that routed top, so timing, power and IR there are
  not yet meaningful.
- The engine's gate-level runs fail from random and all-ones start states, as the RTL bench does from a
  random start: outputs carry start values in the first cycles of reset, since every reset is synchronous.
- The packer's page read-ahead assertion fires in `+test=pages` on seed 29 of 44, on a page-list read that
  waited behind data on a saturated port; the specification bounds no page-list latency.
- The interface says the array issues a new read on an ID only after the last beat of the previous one, but
  the page-list fetch has two reads on ID 14 in flight.
- The far return beats' hop register, the taller spine and the ready-input load selects change the
  architecture after the design review and have had no review of their own.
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

