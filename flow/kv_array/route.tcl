source flow/kv_array/setup.tcl
load_stage 5_1_global_route
set_dont_use {HB*xp67_ASAP7_75t_L}
set report_dir $result_dir/reports/5_route
file mkdir $report_dir

# detailed route, then fillers
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
set_thread_count $::env(PNR_THREADS)
# the placement stage's blockage has kept the cells out of the spine's west strip; the fillers close its rows
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement {FILLER* DECAP*}
global_connect
check_placement
save_stage 5_route
write_verilog $result_dir/5_route.v

# timing on extracted wires, after the database is saved, since extraction drops the router's patches; the
# extractor refuses a layout with opens, and the report then says so
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
  set report [open $report_dir/timing.txt w]
  puts $report "extraction failed: $message"
  close $report
} else {
  report_wns -max -digits 1 > $report_dir/timing.txt
  report_tns -max -digits 1 >> $report_dir/timing.txt
  report_worst_slack -min -digits 1 >> $report_dir/timing.txt
  report_checks -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 -format end \
    > $report_dir/ends.txt
}
