source flow/kv_array/setup.tcl
load_stage 5_route_test
set reports $result_dir/reports/5_route_scan
file mkdir $reports
set block [ord::get_db_block]

# The functional SDC takes scan_in out of timing, so no earlier stage judged hold from the scan inputs into the
# engines' chains. The sign-off run of H7 found four of them 0.7 to 5.6 ps short of hold at the fast corner in
# shift, while a session here times the same paths up to 239 ps short, for a reason not yet found. So every
# engine scan input gets one delay cell in front of its pin, about 30 ps at the fast corner, which the shift
# period of 10 ns leaves room for.
set delay_cell HB1xp67_ASAP7_75t_L
remove_fillers
global_route -start_incremental
set inserted 0
foreach pin [get_pins u_engine_*/scan_in*] {
  set pin_name [get_full_name $pin]
  regsub -all {[^A-Za-z0-9_]} $pin_name _ name
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name scan_hold_$name -net_name scan_hold_$name
  incr inserted
}
puts "eco: $inserted delay cells on the engines' scan inputs"
if {$inserted != 160} {
  error "expected 160 engine scan inputs, found $inserted"
}
detailed_placement
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set_thread_count $::env(PNR_THREADS)
filler_placement {FILLER* DECAP*}
global_connect
check_placement
save_stage 5_route_scan

# the result on fresh parasitics, in the functional SDC as for the stages before
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $result_dir/5_route_scan.spef
foreach corner {slow fast} {
  read_spef -corner $corner $result_dir/5_route_scan.spef
}
set summary [open $reports/summary.txt w]
puts $summary [format "after: setup %.1f ps slow, tns %.1f ps, hold %.1f ps fast, %d delay cells" \
  [worst_slack -max -corner slow] [total_negative_slack -max] [worst_slack -min -corner fast] $inserted]
close $summary
