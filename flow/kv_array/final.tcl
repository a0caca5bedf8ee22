source flow/kv_array/setup.tcl
load_stage $::env(FINAL_STAGE)
set final $result_dir/final
set reports $result_dir/reports/final
file mkdir $final $reports

# the router's own markers are in its report of the route stage
check_placement
hold_port_buffers

# the database and DEF go out before extraction, which drops the router's patches
write_db $final/kv_array.odb
write_def $final/kv_array.def
write_verilog -remove_cells {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_* TAPCELL_ASAP7_75t_L} $final/kv_array.v

# parasitics from the kit's one rule set, read at both corners; the extractor refuses a layout with opens,
# and then no SPEF is written, so every later step that needs one fails for want of it
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
  set extraction [open $reports/extraction.txt w]
  puts $extraction "extraction failed: $message"
  close $extraction
  puts "extraction failed: $message"
  estimate_parasitics -global_routing
} else {
  write_spef $final/kv_array.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $final/kv_array.spef
  }
}

# setup at the slow corner and hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -format end \
  > $reports/setup_ends.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt

set summary [open $reports/summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "setup_slack_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "hold_slack_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]
      || [string match {TAPCELL*} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $summary "cells $cells"
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary
report_design_area >> $reports/summary.txt
