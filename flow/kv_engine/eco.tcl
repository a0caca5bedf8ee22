# an ECO on a saved stage: the change's own edits, then repair, with every cell that
# the change leaves alone held where it stands
source flow/kv_engine/setup.tcl
set stage $::env(ECO_STAGE)
load_stage $stage

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

source $::env(ECO_EDITS)

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 5

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
save_stage ${stage}_eco

report_stage ${stage}_eco
