set design kv_array
set result_dir $::env(RESULT_DIR)
set netlist $result_dir/synth/kv_array.v
set sdc_file constraints/kv_array/func.sdc

foreach file [glob flow/lib/*.tcl] {
  source $file
}

set_thread_count $::env(PNR_THREADS)
read_kit

# the engine's abstract and timing views
set engine_views $::env(ENGINE_VIEWS)
read_lef $engine_views/kv_engine.lef
read_liberty -corner slow $engine_views/kv_engine_ss.lib
read_liberty -corner fast $engine_views/kv_engine_ff.lib

# M8 and M9 carry only supply, and the platform gives them no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the top routes signals to M7
set signal_layers M2-M7
set clock_layers M4-M7
