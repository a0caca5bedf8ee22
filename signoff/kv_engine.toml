include = "signoff/kv_engine.limits.toml"
design = "designs/kv_engine.json"

[files]
synth = "build/kv_engine/synth/kv_engine.v"
def = "build/kv_engine/final/kv_engine.def"
gds = "build/kv_engine/final/kv_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/kv_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kv_engine/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kv_engine/capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

# scan ports count against the shift clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# every boundary path is registered on both sides, half the period each
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# power and drop over the steady full-rate window of the workload run
[power]
workload = "test=workload"
from_ns = "full_rate_from_ns"
to_ns = "full_rate_to_ns"
