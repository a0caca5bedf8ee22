# an ECO on a saved stage of the top: the change's own edits, then repair, with every cell that the change
# leaves alone held where it stands
source flow/kv_array/setup.tcl
set stage $::env(ECO_STAGE)
load_stage $stage
# the kit bars the *xp* cells, but the LVT delay cells came back free, and as repeaters they were slow
set_dont_use {HB*xp67_ASAP7_75t_L}
if {[string match 4_* $stage] || [string match 5_* $stage]} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

source $::env(ECO_EDITS)

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 5

# the engines stay fixed, and so does every cell of the top that the change did not touch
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
