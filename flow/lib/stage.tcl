proc save_stage {name} {
  write_db $::result_dir/$name.odb
  write_def $::result_dir/$name.def
}

# stages from the clock tree on (4_ and later) time the built tree, and port budgets
# count from its mean arrival
proc load_stage {name} {
  read_db $::result_dir/$name.odb
  if {[string match {[4-9]_*} $name]} {
    set ::clock_tree_built 1
  }
  read_sdc $::sdc_file
  if {[string match {[4-9]_*} $name]} {
    set_propagated_clock [all_clocks]
  }
  set_kit_dont_use
  source $::env(PLATFORM_DIR)/setRC.tcl
}
