set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
# hardened blocks' abstracts, for a top
if {[info exists ::env(IMAGE_LEF)]} {
  foreach lef $::env(IMAGE_LEF) {
    read_lef $lef
  }
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if {[info exists ::env(IMAGE_HEATMAP)]} {
  gui::set_display_controls "Heat Maps/$::env(IMAGE_HEATMAP)" visible true
}
set box [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
