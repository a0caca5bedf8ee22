create_clock -name clk -period 740.7 [get_ports clk]

# test logic held off in functional mode
set_case_analysis 0 [get_ports test_mode]

source constraints/kv_engine/common.sdc

# boundary budgets, half the period on each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half_period 370.35
set_input_delay {*}$outside -max $half_period [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $half_period [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# layout times the functional and the scan inputs of every flop together, so that
# shift paths get hold repair; scan_en itself is static in every mode and needs no timing
set_false_path -from [get_ports scan_en]
