set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set engine_views $::env(ENGINE_VIEWS)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# slow corner, LVT first for the units and as the main threshold
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# the engine's timing view last, so that its boundary paths take the engine's half of the period
read_liberty $engine_views/kv_engine_ss.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $engine_views/kv_engine.lef

# as for the engine: kit bars, scan flops swapped in later, only instantiated clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# registers keep their names and polarity for equivalence and for the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the engine is hardened apart and placed eight times
read_rtl -top kv_array -blackbox kv_engine {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 20 > $out/estimate.txt
write_netlist $out/kv_array.v
