source flow/kv_engine/setup.tcl
load_stage 2_floorplan

# a first placement orders the scan chains by location
global_placement -density 0.65
puts "scan chains: [stitch_scan_chains [llength [get_ports scan_in*]] scan_in scan_out] flops"
save_stage 3_1_scan

# a buffer at every port; test_mode is under case analysis and read by nothing
# inside the engine, so it gets none
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# timing-driven placement from the first one's places, so the chains keep their order
global_placement -timing_driven -incremental -density 0.65
save_stage 3_2_global

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
save_stage 3_3_repaired

detailed_placement
improve_placement
check_placement
save_stage 3_place
write_verilog $result_dir/3_place.v

report_stage 3_place
