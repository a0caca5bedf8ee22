include = "signoff/kv_array.limits.toml"
design = "design.json"
# the SDC audit of the routed top did not end within three times the standard time-outs
patience = 6

[files]
synth = "build/kv_array/synth/kv_array.v"
def = "build/kv_array/final/kv_array.def"
gds = "build/kv_array/final/kv_array.gds"

[[mode]]
name = "func"
sdc = ["constraints/kv_array/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kv_array/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kv_array/capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "kv_engine"
lef = "build/kv_engine/views/kv_engine.lef"
gds = "build/kv_engine/final/kv_engine.gds"
lib = { slow = "build/kv_engine/views/kv_engine_ss.lib", typical = "build/kv_engine/views/kv_engine_tt.lib", fast = "build/kv_engine/views/kv_engine_ff.lib" }

# AXI4-Lite addresses are word aligned
[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word selects nothing"

# lockup latches where a chain passes from an engine's shift phase to phase 0
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each DLLx1 holds a chain's last engine bit for half a period where the shift phase changes, as the scan architecture requires"

# reset pins into their synchronizers; in test mode both bypass them
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync_core.stage1"]
modes = ["func"]
reason = "core reset pin into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["lite_rst_n"]
to = ["u_reset_sync.u_sync_lite.stage1"]
modes = ["func"]
reason = "lite reset pin into its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_engine_*.rst_n"]
modes = ["func"]
reason = "the test-mode bypass behind the engine reset hops; the clock unit's test_mode_sync register selects it, and it is held off in func, as the case analysis on that register's output states"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_engine_*.scan_in"]
modes = ["func", "capture"]
reason = "scan data reaches only the engines' scan inputs, which their flops take only while the scan enable is high, and both modes hold it low"

[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["capture"]
reason = "in test mode both resets bypass their synchronizers and the tester holds them steady through the capture pulses"

# the scan flops' enables come from the clock unit's capture sequencer, which holds them low in func mode
[[inserted]]
hold = { scan_en = 0, "SDFH*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

# power and drop over the steady full-rate window of the workload run
[power]
workload = "test=workload"
from_ns = "full_rate_from_ns"
to_ns = "full_rate_to_ns"
# feed points: the centre of each bump's pin on its M9 strap, as written by scripts/bump_sources.py from the
# floorplan's DEF (96 bumps on the 50 um grid, VDD and VSS alternating)
sources.VDD = [["M9", 21.875, 25], ["M9", 21.875, 125], ["M9", 21.875, 225], ["M9", 71.875, 75], ["M9", 71.875, 175], ["M9", 71.875, 275], ["M9", 121.875, 25], ["M9", 121.875, 125], ["M9", 121.875, 225], ["M9", 171.875, 75], ["M9", 171.875, 175], ["M9", 171.875, 275], ["M9", 221.875, 25], ["M9", 221.875, 125], ["M9", 221.875, 225], ["M9", 271.875, 75], ["M9", 271.875, 175], ["M9", 271.875, 275], ["M9", 321.875, 25], ["M9", 321.875, 125], ["M9", 321.875, 225], ["M9", 371.875, 75], ["M9", 371.875, 175], ["M9", 371.875, 275], ["M9", 421.875, 25], ["M9", 421.875, 125], ["M9", 421.875, 225], ["M9", 471.875, 75], ["M9", 471.875, 175], ["M9", 471.875, 275], ["M9", 521.875, 25], ["M9", 521.875, 125], ["M9", 521.875, 225], ["M9", 571.875, 75], ["M9", 571.875, 175], ["M9", 571.875, 275], ["M9", 621.875, 25], ["M9", 621.875, 125], ["M9", 621.875, 225], ["M9", 671.875, 75], ["M9", 671.875, 175], ["M9", 671.875, 275], ["M9", 721.875, 25], ["M9", 721.875, 125], ["M9", 721.875, 225], ["M9", 771.875, 75], ["M9", 771.875, 175], ["M9", 771.875, 275]]
sources.VSS = [["M9", 28.125, 75], ["M9", 28.125, 175], ["M9", 28.125, 275], ["M9", 78.125, 25], ["M9", 78.125, 125], ["M9", 78.125, 225], ["M9", 128.125, 75], ["M9", 128.125, 175], ["M9", 128.125, 275], ["M9", 178.125, 25], ["M9", 178.125, 125], ["M9", 178.125, 225], ["M9", 228.125, 75], ["M9", 228.125, 175], ["M9", 228.125, 275], ["M9", 278.125, 25], ["M9", 278.125, 125], ["M9", 278.125, 225], ["M9", 328.125, 75], ["M9", 328.125, 175], ["M9", 328.125, 275], ["M9", 378.125, 25], ["M9", 378.125, 125], ["M9", 378.125, 225], ["M9", 428.125, 75], ["M9", 428.125, 175], ["M9", 428.125, 275], ["M9", 478.125, 25], ["M9", 478.125, 125], ["M9", 478.125, 225], ["M9", 528.125, 75], ["M9", 528.125, 175], ["M9", 528.125, 275], ["M9", 578.125, 25], ["M9", 578.125, 125], ["M9", 578.125, 225], ["M9", 628.125, 75], ["M9", 628.125, 175], ["M9", 628.125, 275], ["M9", 678.125, 25], ["M9", 678.125, 125], ["M9", 678.125, 225], ["M9", 728.125, 75], ["M9", 728.125, 175], ["M9", 728.125, 275], ["M9", 778.125, 25], ["M9", 778.125, 125], ["M9", 778.125, 225]]
