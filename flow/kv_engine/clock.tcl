source flow/kv_engine/setup.tcl
load_stage 3_place

# the tree runs on M5 and M6, far below the platform's clock wire estimate
set_wire_rc -clock -layer M5

# LVT buffers; skew bounded so that the port registers stay within 30 ps of the mean
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -max_skew 25
save_stage 4_1_tree

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
save_stage 4_cts

report_stage 4_cts
