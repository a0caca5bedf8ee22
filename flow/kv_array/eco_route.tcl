source flow/kv_array/setup.tcl
load_stage 5_route
set_dont_use {HB*xp67_ASAP7_75t_L}
set reports $result_dir/reports/5_route_eco
file mkdir $reports

# timing on the routed wires as extracted
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $result_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $result_dir/5_route.spef
}
set before [list [worst_slack -max -corner slow] [total_negative_slack -max] [worst_slack -min -corner fast]]

# setup and hold repaired on those wires, then the touched nets routed anew
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8 -max_buffer_percent 50
detailed_placement
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set_thread_count $::env(PNR_THREADS)

filler_placement {FILLER* DECAP*}
global_connect
check_placement
save_stage 5_route_eco

# the result on fresh parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $result_dir/5_route_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $result_dir/5_route_eco.spef
}
set summary [open $reports/summary.txt w]
puts $summary [format "before: setup %.1f ps slow, tns %.1f ps, hold %.1f ps fast" {*}$before]
puts $summary [format "after: setup %.1f ps slow, tns %.1f ps, hold %.1f ps fast" [worst_slack -max -corner slow] \
  [total_negative_slack -max] [worst_slack -min -corner fast]]
close $summary
report_checks -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 -format end > $reports/setup_ends.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/hold_paths.txt
