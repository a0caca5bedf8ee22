set design kv_engine
set result_dir $::env(RESULT_DIR)
set netlist $result_dir/synth/kv_engine.v
# func with scan_en free, so repair sees the shift paths too
set sdc_file constraints/kv_engine/layout.sdc

foreach file [glob flow/lib/*.tcl] {
  source $file
}

set_thread_count $::env(PNR_THREADS)
if {![info exists corners]} {
  set corners {slow fast}
}
read_kit $corners

# SRAMs by unit, and the north edge's interfaces from west to east
set page_table_pattern *ptc*
set staging_pattern *staging*
set pin_order {desc_* cpl_* reg_* ar_* clk rst_n test_mode scan_en scan_in* scan_out* r_* tx_*}
