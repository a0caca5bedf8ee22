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

The design is **not signed off**. The engine is: its third whole sign-off run ends SIGNOFF PASS with every
check passing ([runs/engine_route.rst](runs/engine_route.rst)). The top has whole sign-off runs in all
three modes on two routed layouts, H6 and H7, with the open items listed below and in
[signoff/pending](signoff/pending). The RTL is frozen at b99c001: a later change to `rtl/` needs a reason
from a report, a review finding or a failing test, and none has been made since. The testbench was changed
twice after the top's first gate-level run (3a9c088, 067c5f1).

The top's figures come from run H7 unless a row says otherwise: the netlist synthesized from the RTL at
b99c001, the engine views of 63f8372, and the layout scripts of 9a6c7d4 from the floorplan on, whose
supply grid and bumps are new (2 um M8 and M9 straps every 3.125 um, 102 bumps centred on the die, an
M7 pair over each engine column's centre). The whole run on H7 found four scan inputs short of hold in
`shift`, and the layout stage that mends them (H7b, 5_route_scan) has been checked by the timing and
electrical checks alone. [Top sign-off runs](runs/top_signoff.rst) records the whole runs on H5, H6 and
H7, and [Top routing after the spread placement](runs/top_spread.rst) the runs before them. The test
command passed 11 of 11 on a clean clone of f8efb49, whose later commits change only run records.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput at a 90% hit rate, at least 80% of 128 B a cycle | 97.16% | bench `+test=workload`, whole runs on the engine and on H7 (RTL of b99c001) |
| Hit rate of that phase, at most 90% | 90% | same runs, from the PTC_HITS and PTC_MISSES registers |
| Bench, twelve runs | 15 of 15 items pass | engine's third whole run, top's whole run on H7 |
| Mutants, at least 85% over all modules and 70% of the control-logic draw | engine 26 of 30 (86.7%), control 18 of 20; top 26 of 30 (86.7%), control 20 of 20 | engine's third whole run; top's whole runs on H6 and H7 |
| Coverage, 90% of lines and branches | engine 98.8% of lines, 97.9% of branches; top 99.2% of lines, 98.6% of branches | engine's third whole run, top's whole run on H7 |
| Engine cells, about 36,000 | 37,031 synthesized, 54,365 routed | [runs/first_synthesis.rst](runs/first_synthesis.rst), [runs/engine_route.rst](runs/engine_route.rst) |
| Top cells, locked limit 56,000 (1.5 times allowed) | 65,764 synthesized, 181,330 routed | H7 |
| Engine whole sign-off, all three modes | SIGNOFF PASS, 27 checks | engine's third whole run, checkout of 224ded6 |
| Top whole sign-off, all three modes | ended SIGNOFF FAIL: 22 checks pass; open ir and drc (a `tool:` row); slack failed on setup, which is pending, and on four scan inputs' hold in `shift`, which H7b mends; sdc, exceptions, clocks and constrained passed every item and failed only on their stale pending rows, since removed | [runs/top_signoff.rst](runs/top_signoff.rst), H7 |
| Top setup at the slow corner | -50.3 ps in `func` and `capture` (392 of 77,360 endpoints), on the `axi*_arready` paths | top's whole run on H7 |
| Top hold at the fast corner | +8.6 ps on H7b; H7 missed by 5.6 ps on four scan inputs in `shift`, which H7b's delay cells mend | H7 (whole run), H7b (`--only slack,electrical`: slack OPEN with only the pending setup items, electrical PASS) |
| Top slew and load | no pin over its limit at any corner or mode | top's whole run on H7 |
| Functional IR drop, 1.6% a rail | VDD 3.58% at `u_engine_3`, VSS 3.00% at `u_engine_4`, both at the engines' feed nodes; no cell of the spine over 1.11% (VDD) and 1.44% (VSS) | top's whole run on H7 (15.18% and 11.22% on H6) |
| Top router markers and DRC | 0 router markers (routing PASS 6 of 6); DRC open only on rule M4.W.3, 3,067 markers in 515 of 2,573 windows, all on the M4 supply pins of the SRAMs inside the engine copies, which the top's run reads as drawn metal (a `tool:` row; `make check_drc_sram` stands in and passes) | top's whole run on H7 |
| Scan chains at most 1,000 flops, within 5% | 160 chains of 970 to 972, 120 lockup latches | [doc/generated/scan_chains.csv](doc/generated/scan_chains.csv), traced from H7's netlists |
| Shift simulation and load-capture-unload | pass on the routed netlists of both levels | `make shift_sim`, `make capture_sim`, H7 |
| Flat timing across both levels | setup -65.9 ps in `func` and `capture`, -1.2 ps in `shift` at the slow corner; hold -3.2 ps on `tx_data` in `func` and `capture` at the fast corner | [runs/own_checks.rst](runs/own_checks.rst), H7 |
| Port-register skew, at most 120 ps | 88.5 ps | same |
| Shift drop, 3.0% in all | 0.49% at the worst engine | same |
| SLVT at most 28% of cells | engine 0.9%, top 9.4% | same |

Open items and their figures are listed in [signoff/pending](signoff/pending). The table of runs is
[runs/runs.rst](runs/runs.rst).

Known weaknesses that no check lists yet:

- The functional drop is read with each engine copy's current fed in at one node of each of its supply
  pin straps, at the copy's centre. On H7 every point of the spine is within the top's 1.6%, and the
  drop above it lies at those nodes. More M7 straps near each copy's centre, or an engine abstract with
  wider M6 pins, are the next steps; neither has been run.
- The read ports' address registers stand 250 to 350 um from their pins, and the `arready` load selects
  miss their port budgets by up to 50 ps. Their paths from the arbiter had 47 ps to spare on H6 and their
  `araddr` outputs miss as well, so neither placement nor clock skew mends both. The review's proposal is
  a register slice at each port (A1 in the review table); it is an RTL change and has not been made.
- The layout tool's sessions time the scan inputs' hold in `shift` 239 ps short with the fast corner alone
  (389 ps with both corners) where the sign-off command finds 5.6 ps, so the stage that mends them puts a
  delay cell in front of every engine scan input rather than repairing by slack. Why the two timers differ
  on these paths has not been found.
- The placement step's scan stitching still gates `scan_out` with the clock unit's internal scan enable,
  and the functional SDC's case analysis on that enable and on the registered test mode still keeps
  placement repair off their nets. The ECO stage on the routed top corrects both, so a rebuild is right
  only once that stage has run.
- The top's clock tree puts its registers 135 ps apart by the timer, against a 25 ps target, and about
  25,000 shift paths between store registers need hold buffers.
- The routed netlist of the engine is not cycle-identical to its RTL in the bench (the workload's
  full-rate window starts 1933.6 ns against 1942.5 ns); every run passes on both.
- No output is judged in the first four core edges (five for the lite ports) after power-up, while the
  clock unit's registers, which have no reset, settle.
- The testbench no longer judges `scan_out` in the cycle in which `scan_en` falls, since at gate level its
  check raced the bench's own drive of `scan_en` in that time step.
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
| `make array_clock`, `make array_global_route`, `make array_route`, `make array_final`, `make array_gds` | the top's clock tree, global route with repair, detailed route, final database and merged GDS; the final stage follows the ECO stages `array_eco_route`, `array_eco_test` and `array_eco_scan` |
| `make views` | the hand-off views of both levels |
| `make signoff` | both levels to GDS, the sign-off command on the engine and then the top, and the own checks |
| `make checks` | the own checks: flat timing, port-register skew, shift and functional IR, SLVT share, and the DRC markers inside the engines' SRAMs, which stand in for the sign-off command there |
| `make shift_sim`, `make capture_sim`, `make scan_map` | the shift flush and the load, capture and unload simulations, and the chain and phase map |
| `make engine_check`, `make array_check_floorplan` | the placed levels held to the floorplan and scan targets |
| `make engine_eqcheck` | equivalence of the engine's synthesized and placed netlists with the RTL |
| `make four_state` | the four-state simulation of the reset and register runs |
| `make model` | the Murphi models of the return tracker and the page-table cache |
| `python3 scripts/return_queue_model.py` | the queue model that sizes the return buffers |

