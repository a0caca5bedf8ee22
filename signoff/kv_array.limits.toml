kind = "block"
kit = "asap7"

# twice the planned 28,000 cells of the top's own logic
cells = 56000

[limits]
# 3% at 1.25 times full-throughput power is 2.4% at that power, 1.6% of it in the top's grid
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
# clk_lite is forwarded out as csr_clk
[[timing.clock]]
name = ["clk_lite", "csr_clk"]
modes = ["func", "capture"]
period_ns = 1.4814
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["shift_ph0", "shift_ph1", "shift_ph2", "shift_ph3"]
modes = ["shift"]
period_ns = 10.37
uncertainty_ns = [0.008, 0.022]

# in shift the forwarded clock, where the SDC keeps it, pulses with phase 0
[[timing.clock]]
name = "csr_clk"
modes = ["shift"]
period_ns = 10.37
uncertainty_ns = [0.008, 0.022]
optional = true

[[timing.clock]]
name = "clk"
modes = ["func", "shift", "capture"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["func", "shift", "capture"]
uncertainty_ns = [0.008, 0.022]

# ports
[[timing.port]]
name = ["axi0_*", "axi1_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["desc_*", "cpl_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "tx_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "csr_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.740]
output_ns = [0.0, 0.740]

# scan ports count against the shift phase that clocks them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput on the sustained workload
[[goal]]
figure = "bench_throughput_pct"
min = 80

[[goal]]
figure = "bench_hit_rate_pct"
max = 90

# outline at RTL freeze: four engine columns with channels under 12 um, two engine rows around the spine
# (822.1 x 301.9 um, 248,158 um2)
[[goal]]
figure = "die_area_um2"
max = 250000
