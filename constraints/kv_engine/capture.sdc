create_clock -name clk -period 740.7 [get_ports clk]

# scan test runs with test_mode high
set_case_analysis 1 [get_ports test_mode]
# capture takes the functional data input of every scan flop
set_case_analysis 0 [get_ports scan_en]

source constraints/kv_engine/common.sdc

# boundary budgets, half the period on each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half_period 370.35
set_input_delay {*}$outside -max $half_period [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $half_period [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
