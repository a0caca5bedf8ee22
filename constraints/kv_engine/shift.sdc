# one pulse of the engine's phase in 14 core cycles
create_clock -name clk -period 10369.8 [get_ports clk]

# scan test runs with test_mode high
set_case_analysis 1 [get_ports test_mode]
# scan flops take their scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/kv_engine/common.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan ports, 40% of the shift period
set scan_budget 4147.92
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# other ports, half the shift period
set half_period 5184.9
set functional_inputs [delete_from_list [all_inputs -no_clocks] [get_ports scan_in*]]
set functional_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_input_delay {*}$outside -max $half_period $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max $half_period $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
