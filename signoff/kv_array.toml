include = "signoff/kv_array.limits.toml"
design = "design.json"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

# power and drop over the steady full-rate window of the workload run
[power]
workload = "test=workload"
from_ns = "full_rate_from_ns"
to_ns = "full_rate_to_ns"
