source flow/kv_array/setup.tcl
load_stage 3_place
# the kit bars the *xp* cells, but the LVT delay cells came back free, and as repeaters they were slow
set_dont_use {HB*xp67_ASAP7_75t_L}

# the tree runs on M5 to M7, far below the platform's clock wire estimate
set_wire_rc -clock -layer M5

# LVT buffers from the clock unit at the spine's centre; the engines' clock pins join the tree of their phase gate
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -max_skew 25
save_stage 4_1_tree

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
source flow/kv_array/clock_adjust.tcl
estimate_parasitics -placement
repair_timing -setup

# the top's scan segments are dealt out again by clock leaf, so that a hop's two flops share their clock path
# and need no hold buffer
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER)} {
  source flow/kv_array/scan_reorder.tcl
  estimate_parasitics -placement
}

# about 25,000 shift paths between store registers need a hold buffer, past the default limit of buffers
repair_timing -hold -hold_margin 5 -max_buffer_percent 50
detailed_placement
check_placement
save_stage 4_cts

report_stage 4_cts
