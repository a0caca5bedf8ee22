proc save_stage {name} {
  write_db $::result_dir/$name.odb
  write_def $::result_dir/$name.def
}

proc load_stage {name} {
  read_db $::result_dir/$name.odb
  read_sdc $::sdc_file
  set_kit_dont_use
  source $::env(PLATFORM_DIR)/setRC.tcl
}
