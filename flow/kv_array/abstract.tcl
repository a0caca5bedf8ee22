# The top's hand-off abstract, from its final database
set design kv_array
set result_dir $::env(RESULT_DIR)
set out $::env(HANDOFF_OUT)
file mkdir $out

foreach file [glob flow/lib/*.tcl] {
  source $file
}

set_thread_count $::env(PNR_THREADS)
read_kit slow
read_lef $::env(HANDOFF_ENGINE_LEF)
read_db $result_dir/final/kv_array.odb

# signals fill M2 to M7 and the supply straps M8 and M9 across the whole die, so each layer in use is blocked
# over all of it
write_abstract_lef -bloat_occupied_layers $out/kv_array.lef.partial
file rename -force $out/kv_array.lef.partial $out/kv_array.lef
