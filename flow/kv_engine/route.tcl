source flow/kv_engine/setup.tcl
load_stage 4_cts
set reports $result_dir/reports/5_route
file mkdir $reports

# global route; an overflow stops the stage here
set_routing_layers -signal M2-M6 -clock M2-M6
global_route -congestion_report_file $reports/congestion.rpt -verbose

# repair on global routes at both corners
# hold is padded 10 ps past the 8 ps uncertainty, because the engine's hold
# reads up to 6 ps worse in the top's flat timing than alone
set hold_margin 10
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement
save_stage 5_1_grt

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $reports/grt_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/grt_hold_paths.txt
set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min -corner fast]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# detailed routing only from a layout that nearly meets timing
set setup_floor -15
if {$setup_slack < $setup_floor || $hold_slack < 0} {
  error "timing on global routes is too far off for detailed routing"
}

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set_thread_count $::env(PNR_THREADS)

# fillers after routing carry no metal but the rails, so they cannot break spacing to wires;
# the SLVT ones fill gaps whose neighbours have that implant
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement
save_stage 5_route
