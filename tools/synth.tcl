set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# slow corner; LVT first, since the first library sets the units and LVT is the main threshold
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
# flops and clock gates in LVT only
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# the macro's view last
read_liberty $lib_dir/fakeram_256x64.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef

# cells the kit bars for routability, scan flops (swapped in after the floorplan),
# clock gates other than those instantiated, and flops and latches without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# registers keep their names and polarity for equivalence and for the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay modules, so reports and placement can group cells by unit
set_keep_hierarchy -all -across

set_reset_inputs $::env(SYNTH_RESET)

# a parameter of the top for sizing trials, such as CONTEXTS=5
set parameters {}
if {[info exists ::env(SYNTH_PARAMETER)] && $::env(SYNTH_PARAMETER) ne ""} {
  set parameters [list -parameter $::env(SYNTH_PARAMETER)]
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_estimate -path_count 4 > $out/estimate.txt
write_netlist $out/$top.v
