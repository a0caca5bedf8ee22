# one corner a session, so each view keeps its own corner's delays
set view $::env(VIEW_CORNER)
set corner [dict get {ss slow tt typical ff fast} $view]
set corners [list $corner]
source flow/kv_engine/setup.tcl

# the top's cells drive the ports, so the views count no outside driver
set ::no_port_driver 1
set sdc_file constraints/kv_engine/func.sdc
set stage $::env(VIEW_STAGE)
set ::clock_tree_built 1
load_stage $stage
set_propagated_clock [all_clocks]
if {$stage eq "final/kv_engine"} {
  read_spef $result_dir/final/kv_engine.spef
} else {
  estimate_parasitics -placement
}

set views $result_dir/views
file mkdir $views

# the constraints as read must drive no input, or every arc of the view carries the driver's delay
set constraints $views/kv_engine_$view.sdc.partial
write_sdc $constraints
set channel [open $constraints]
set text [read $channel]
close $channel
file delete $constraints
if {[string match {*set_driving_cell*} $text]} {
  error "the view's constraints drive the ports: [lindex [regexp -inline {set_driving_cell[^\n]*} $text] 0]"
}

# each view goes out under a temporary name first, since the top reads this folder
write_timing_model -corner $corner -library_name kv_engine_$view $views/kv_engine_$view.lib.partial
file rename -force $views/kv_engine_$view.lib.partial $views/kv_engine_$view.lib

if {$corner eq "slow"} {
  # the abstract blocks M1 to M4 over the whole engine, M5 up to the strip of pins
  # at the north edge, and M6 outside the band, so the top routes over the band alone
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set m6 [$tech findLayer M6]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
      set band_bottom [$box yMin]
      set band_top [$box yMax]
    }
    odb::dbObstruction_destroy $obstruction
  }
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  odb::dbObstruction_create $block [$tech findLayer M5] [$die xMin] [$die yMin] [$die xMax] [$core yMax]
  odb::dbObstruction_create $block $m6 [$die xMin] [$die yMin] [$die xMax] $band_bottom
  odb::dbObstruction_create $block $m6 [$die xMin] $band_top [$die xMax] [$die yMax]
  write_abstract_lef $views/kv_engine.lef.partial
  file rename -force $views/kv_engine.lef.partial $views/kv_engine.lef
}
