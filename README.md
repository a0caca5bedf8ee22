# KV-cache transfer engine array

The paged KV-cache transfer engine array of an AI inference NIC, in ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C).
It moves a sequence's attention key-value cache from the serving node's paged host memory to a receiver whose
pages differ in size and order. Eight identical engine partitions (`kv_engine`, each with a two-way page-table
cache and a 128-beat staging reorder buffer in six 256x64 SRAMs) sit in two rows around a spine that holds the
top (`kv_array`): AXI4-Lite registers, descriptor dispatch, two 512-bit AXI4 read ports with their arbiters and
return routers, and the merger onto one 1024-bit transmit stream. The design has full scan with staggered-phase
shift, clock gating, and the modes `func`, `shift` and `capture`.

![Placed top, eight engines around the spine](runs/kv_array_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst)
and the review table in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. Both levels are synthesized at full size and placed at 740.7 ps, and the
engine has a clock tree. Nothing is routed yet, so no whole sign-off run exists, and every check that needs a
routed layout is open. The figures below come from commit 4c2b349 unless a row says otherwise.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput at a 90% hit rate, at least 80% of 128 B a cycle | 96.6% | bench `+test=workload`, seed 1 |
| Hit rate of that phase, at most 90% | 90.0% | bench `+test=workload`, from the PTC_HITS and PTC_MISSES registers |
| Full-rate figure at 100% hits (no target) | 97.7% | bench `+test=workload`, window 1,932 to 3,412 ns |
| Engine cells, about 36,000 at the chosen `CONTEXTS` | 37,031 at `CONTEXTS` = 5 | [runs/first_synthesis.rst](runs/first_synthesis.rst) |
| Top cells, planned 28,000 (locked limit 56,000) | 58,487 synthesized | [runs/first_synthesis.rst](runs/first_synthesis.rst) |
| Engine placed func setup slack, slow corner, no worse than -37 ps | +54.9 ps | [runs/engine_place.rst](runs/engine_place.rst) |
| Top placed func setup slack, slow corner, no worse than -37 ps | -13.3 ps with placement wires, -242 ps read on global routes | [runs/array_place.rst](runs/array_place.rst) |
| Scan chains at most 1,000 flops, balanced within 5% | engine 20 chains of 747 to 748; top segments not stitched | `make engine_check` |
| SLVT at most 28% of cells | engine 3.2%, top 19.6% | placement reports |
| Mutants, 26 of 30 over all modules and 14 of 20 in control logic | 20 of 30 over all modules (open); the control-logic draw passed | `signoff run signoff/kv_array.toml --only mutants` |
| Setup and hold in every mode, IR drop, DRC, LVS, shift simulation | not run | needs routing |

Open items and their figures are listed in [signoff/pending](signoff/pending). The table of runs is
[runs/runs.rst](runs/runs.rst).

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
| `make ci` | the test command: lock, design, bench and mutants of the sign-off command, both levels through placement, the floorplan and scan checks, early sign-off and equivalence; it closes with a line `N passed, N failed` |
| `make engine_views` | engine synthesis, floorplan, placement, clock tree and its LEF and Liberty views |
| `make array_place` | top synthesis (engines as black boxes), floorplan and placement |
| `make engine_check`, `make array_check_floorplan` | the placed levels held to the floorplan and scan targets |
| `make engine_eqcheck` | equivalence of the engine's synthesized and placed netlists with the RTL |
| `make four_state` | the four-state simulation of the reset and register runs |
| `make model` | the Murphi models of the return tracker and the page-table cache |
| `python3 scripts/return_queue_model.py` | the queue model that sizes the return buffers |

`make signoff` and `make views` of both levels are not written yet, since neither level is routed.
