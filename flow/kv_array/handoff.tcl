# The top's hand-off timing view of one mode at one corner, with that corner alone loaded and the engines timed by
# their own hand-off views of the same mode and corner.
set design kv_array
set result_dir $::env(RESULT_DIR)
set mode $::env(HANDOFF_MODE)
set view $::env(HANDOFF_CORNER)
set corner [dict get {ss slow ff fast} $view]
set out $::env(HANDOFF_OUT)
set name kv_array_${mode}_$view
file mkdir $out

foreach file [glob flow/lib/*.tcl] {
  source $file
}

set_thread_count $::env(PNR_THREADS)
read_kit [list $corner]
read_lef $::env(HANDOFF_ENGINE_LEF)
read_liberty -corner $corner $out/kv_engine_${mode}_$view.lib
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# parasitics before the constraints, so that the port budgets count from the mean arrival on the extracted wires
read_db $result_dir/final/kv_array.odb
set ::clock_tree_built 1
read_spef $result_dir/final/kv_array.spef

# The top's common constraints drive every input with a buffer, which the view must not count, since the chip's
# own cells drive these pins. The command is set aside while they are read, and the written constraints show it.
rename set_driving_cell set_driving_cell_of_session
proc set_driving_cell {args} {}
read_sdc constraints/kv_array/$mode.sdc
rename set_driving_cell {}
rename set_driving_cell_of_session set_driving_cell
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

write_timing_model -corner $corner -library_name $name -cell_name kv_array $out/$name.lib.partial
if {![file exists $out/$name.lib.partial] || [file size $out/$name.lib.partial] == 0} {
  error "no timing view written for $mode at $view"
}
file rename -force $out/$name.sdc.partial $out/$name.sdc
file rename -force $out/$name.lib.partial $out/$name.lib
