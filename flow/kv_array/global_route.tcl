source flow/kv_array/setup.tcl
load_stage 4_cts
set_dont_use {HB*xp67_ASAP7_75t_L}
file mkdir $result_dir/reports/5_route

# global route, then repair on its wires; a quarter of each layer's tracks held back left 500 edges short at
# the engines' corners, a sixth is what detailed routing is given to spare
set_global_routing_layer_adjustment M2-M7 0.15
global_route -allow_congestion -congestion_report_file $result_dir/reports/5_route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns -max -digits 1 > $result_dir/reports/5_route/global_timing.txt
report_worst_slack -min -digits 1 >> $result_dir/reports/5_route/global_timing.txt

# no repair_design here: on global routes it buffered some 70,000 nets over the engines in chains of small
# buffers every 20 um, which took the engines' hop paths 800 ps past the period; placement repaired slew already
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8 -max_buffer_percent 50
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_wns -max -digits 1 >> $result_dir/reports/5_route/global_timing.txt
report_tns -max -digits 1 >> $result_dir/reports/5_route/global_timing.txt
report_worst_slack -min -digits 1 >> $result_dir/reports/5_route/global_timing.txt
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -format end \
  > $result_dir/reports/5_route/global_ends.txt
save_stage 5_1_global_route
