kind = "block"
kit = "asap7"

# twice the planned 36,000 cells, since synthesis settings alone move the count by half
cells = 72000

[limits]
# 3% at 1.25 times full-throughput power is 2.4% at that power, 0.8% of it inside the engine
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.0 }

# clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.37
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["func", "shift", "capture"]
uncertainty_ns = [0.008, 0.022]

# outline at RTL freeze: 2:1 at 60% starting utilization of the synthesized cells and the six SRAMs
# (18,801 um2), with 1% for rounding to rows and tracks
[[goal]]
figure = "die_area_um2"
max = 19000
