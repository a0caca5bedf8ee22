create_clock -name clk -period 740.7 [get_ports clk]

# shift phases, one pulse in 14 core cycles, phase k at cycle 3k
foreach phase {0 1 2 3} {
  set rise [expr {6 * $phase + 1}]
  create_generated_clock -name shift_ph$phase -source [get_ports clk] -edges [list $rise [expr {$rise + 1}] [expr {$rise + 28}]] \
    [get_pins u_clock_unit.u_gate_ph$phase.u_icg/GCLK]
}

# the lite gate is held open, so the forwarded clock follows phase 0
create_generated_clock -name csr_clk -source [get_pins u_clock_unit.u_gate_ph0.u_icg/GCLK] -master_clock shift_ph0 -combinational \
  [get_ports csr_clk]

# test mode for shifting
set_case_analysis 1 [get_ports test_mode]
# scan flops take their scan input
set_case_analysis 1 [get_ports scan_en]
# the clock unit registers test_mode before any other logic reads it, and QN holds the complement
set_case_analysis 0 [get_pins u_clock_unit.test_mode_sync*/QN]
# the clock unit sequences scan_en into its registered scan enable, the one that the logic reads
set_case_analysis 0 [get_pins u_clock_unit.scan_enable*/QN]

# In shift the only paths from the core clock into phase 0 start at the lite divider and end at the D pins of the
# AXI4-Lite registers, which the held scan enable deselects, and at the lite gate's enable, which its test enable
# overrides. The scan flop's library also checks D without any condition on SE, so case analysis leaves them timed.
set_false_path -from [get_clocks clk] -to [get_clocks shift_ph0]

source constraints/kv_array/common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival shift_ph0]
source constraints/kv_array/ports.sdc

# scan ports, 40% of the shift period
# chain k of engine e enters at scan_in[chains * e + k], so its input is timed against that engine's phase
set scan_budget 4147.92
set chains [llength [get_pins u_engine_0/scan_in*]]
set engine_phase {0 1 2 3 2 3 0 1}
for {set engine 0} {$engine < 8} {incr engine} {
  set inputs {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend inputs "scan_in\[[expr {$chains * $engine + $chain}]\]"
  }
  set first_phase [at_mean_arrival shift_ph[lindex $engine_phase $engine]]
  set_input_delay {*}$first_phase -max $scan_budget [get_ports $inputs]
  set_input_delay {*}$first_phase -min 0 [get_ports $inputs]
}
# every chain ends on a phase 0 flop of the top
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# in test mode both resets bypass their synchronizers and reach every register, and the tester holds them
# steady through a whole pattern
set_false_path -from [get_ports {rst_n lite_rst_n}]
