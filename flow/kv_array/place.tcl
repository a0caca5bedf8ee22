source flow/kv_array/setup.tcl
load_stage 2_floorplan
# the kit bars the *xp* cells, but the LVT delay cells came back free, and as repeaters they were slow
set_dont_use {HB*xp67_ASAP7_75t_L}

# a buffer at every port; those under case analysis get theirs by hand
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_full_name [get_nets -of_objects [get_ports $port]]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# timing-driven spread over the spine, channels and edges; the engines and pins stay where the floorplan put them
# at a density of 0.6 the store, merger and edge registers packed to 60-85% with the buses running over them, and
# the detailed route never converged; at 0.30 with two sites each side the spine averages about a third
set_placement_padding -global -left 2 -right 2
global_placement -timing_driven -routability_driven -density 0.30
save_stage 3_1_global_place
source flow/kv_array/scan.tcl

# slew, load and fanout; the scan enable sits under case analysis and needs its tree too
# outputs get a slew limit, without which the drivers of pins beside the engines stay small
set_max_transition 100 [all_outputs]
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
hold_port_buffers 1
save_stage 3_2_repair

detailed_placement
improve_placement
check_placement
source flow/kv_array/west_strip.tcl
save_stage 3_place

# timing at the slow corner, worst paths, area and a first global route
report_stage 3_place
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -format end \
  > $result_dir/reports/3_place/ends.txt

# timing on the global routes, and their use of each layer, by which the spine height is set
set report_dir $result_dir/reports/3_place
set_global_routing_layer_adjustment M2-M7 0.15
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_wns -max -digits 1 > $report_dir/route_timing.txt
report_tns -max -digits 1 >> $report_dir/route_timing.txt
report_checks -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -format end \
  > $report_dir/route_ends.txt
