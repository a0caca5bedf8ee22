set level $::env(STAGE_LEVEL)
set stage $::env(STAGE_NAME)
set out_dir $::env(STAGE_OUT)
source flow/$level/setup.tcl
load_stage $stage

file mkdir $out_dir
write_verilog $out_dir/$level.v

# the kit has one wire model for both corners, so the slow scene's file serves both
estimate_parasitics -placement -spef_file $out_dir/$level.spef
foreach file [glob -nocomplain $out_dir/${level}_*.spef] {
  if {[string match *_slow.spef $file]} {
    file rename -force $file $out_dir/$level.spef
  } else {
    file delete $file
  }
}
if {![file exists $out_dir/$level.spef]} {
  error "no parasitics written for $level"
}
puts "$level: [llength [get_cells *]] cells from $stage, parasitics estimated from placement"
