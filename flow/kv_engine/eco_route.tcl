source flow/kv_engine/setup.tcl
load_stage 5_route
set reports $result_dir/reports/5_route_eco
file mkdir $reports

# timing on the routed wires as extracted
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $result_dir/5_route.spef
foreach corner $corners {
  read_spef -corner $corner $result_dir/5_route.spef
}
set before [list [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# routed clock wires spread the gated branches by up to 19 ps more than their global routes did,
# which took hold on scan links from the 10 ps of the route stage to 5 ps; it is padded back here
set hold_margin 10
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set_thread_count $::env(PNR_THREADS)

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement
save_stage 5_route_eco

# the result on fresh parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $result_dir/5_route_eco.spef
foreach corner $corners {
  read_spef -corner $corner $result_dir/5_route_eco.spef
}
set summary [open $reports/summary.txt w]
puts $summary [format "before: setup %.1f ps slow, hold %.1f ps fast" {*}$before]
puts $summary [format "after: setup %.1f ps slow, hold %.1f ps fast" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $summary
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/hold_paths.txt
