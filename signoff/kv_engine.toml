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

# inputs that the specification leaves unread inside the engine
[[allow]]
what = "unread_input"
names = ["desc_data[23]", "desc_data[38]", "desc_data[39]", "desc_data[47]", "desc_data[71]",
         "desc_data[75]", "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]"]
reason = "reserved fields of the descriptor, which the engine ignores"

[[allow]]
what = "unread_input"
names = ["desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]"]
reason = "bits 5:0 of the page list address, taken as 0 because the list is read in 64-byte lines"

[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "the engine's registers are read-only counters that a write of any value clears"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine's scan flops and clock gates take scan_en alone; test_mode is kept for the top's port list"

# the netlist names the bits of these array registers by their declared range (47:6), and the
# RTL reading counts them from 0, so they pair six bits apart; the equivalence job proves them equal
[[retimed]]
registers = ["u_page_list.line_addr*", "u_page_list.pl_ar_addr*"]
reason = "register bits named by their declared range in the netlist and from 0 in the RTL reading"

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
