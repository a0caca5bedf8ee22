# The engine's hand-off timing view of one mode at one corner, with that corner alone loaded, since with several
# corners in a session the fast view takes the slow delays.
set mode $::env(HANDOFF_MODE)
set view $::env(HANDOFF_CORNER)
set corner [dict get {ss slow ff fast} $view]
set corners [list $corner]
source flow/kv_engine/setup.tcl

set out $::env(HANDOFF_OUT)
set name kv_engine_${mode}_$view
file mkdir $out

# parasitics before the constraints, so that the port budgets count from the mean arrival on the extracted wires
read_db $result_dir/final/kv_engine.odb
set ::clock_tree_built 1
read_spef $result_dir/final/kv_engine.spef

# the top's cells drive the ports, so the view counts no outside driver
set ::no_port_driver 1
read_sdc constraints/kv_engine/$mode.sdc
set_propagated_clock [all_clocks]
set_kit_dont_use
source $::env(PLATFORM_DIR)/setRC.tcl

# the constraints as read, kept beside the view; a driven input would put the driver's delay into every arc
write_sdc $out/$name.sdc.partial
set channel [open $out/$name.sdc.partial]
set text [read $channel]
close $channel
if {[string match {*set_driving_cell*} $text]} {
  file delete $out/$name.sdc.partial
  error "the view's constraints drive the ports: [lindex [regexp -inline {set_driving_cell[^\n]*} $text] 0]"
}

write_timing_model -corner $corner -library_name $name -cell_name kv_engine $out/$name.lib.partial
if {![file exists $out/$name.lib.partial] || [file size $out/$name.lib.partial] == 0} {
  error "no timing view written for $mode at $view"
}
file rename -force $out/$name.sdc.partial $out/$name.sdc
file rename -force $out/$name.lib.partial $out/$name.lib
