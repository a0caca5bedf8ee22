create_clock -name clk -period 740.7 [get_ports clk]

# register clock on every second core cycle, forwarded to the AXI4-Lite master
set lite_gate [get_pins u_clock_unit.u_gate_lite.u_icg/GCLK]
create_generated_clock -name clk_lite -source [get_ports clk] -edges {1 2 5} $lite_gate
create_generated_clock -name csr_clk -source $lite_gate -master_clock clk_lite -combinational [get_ports csr_clk]

# test mode for capture
set_case_analysis 1 [get_ports test_mode]
# capture takes the functional data input of every scan flop
set_case_analysis 0 [get_ports scan_en]
# the clock unit registers test_mode before any other logic reads it, and QN holds the complement
set_case_analysis 0 [get_pins u_clock_unit.test_mode_sync*/QN]
# the clock unit sequences scan_en into its registered scan enable, the one that the logic reads
set_case_analysis 1 [get_pins u_clock_unit.scan_enable*/QN]

source constraints/kv_array/common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
source constraints/kv_array/ports.sdc

# scan ports
set_input_delay {*}$core 0 [get_ports scan_in*]
set_output_delay {*}$core 0 [get_ports scan_out*]
# scan data moves only while scan_en is high, and this mode holds it low
set_false_path -from [get_ports scan_in*]

# in test mode both resets bypass their synchronizers and reach every register, and the tester holds them
# steady through a whole pattern
set_false_path -from [get_ports {rst_n lite_rst_n}]
