# The functional SDC takes scan_in out of timing, so no earlier stage judged hold from the scan inputs into the
# engines' chains. This stage times them in the shift SDC with the fast corner alone loaded, as sign-off times each
# corner in a session of its own.
set design kv_array
set result_dir $::env(RESULT_DIR)
set sdc_file constraints/kv_array/shift.sdc

foreach file [glob flow/lib/*.tcl] {
  source $file
}

set_thread_count $::env(PNR_THREADS)
read_kit {fast}
set engine_views $::env(ENGINE_VIEWS)
read_lef $engine_views/kv_engine.lef
read_liberty -corner fast $engine_views/kv_engine_ff.lib
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

load_stage 5_route_test
read_spef $result_dir/5_route_test.spef
set reports $result_dir/reports/5_route_scan
file mkdir $reports

# scan input references
# The layout tool's port budget helper counts edge-triggered registers alone. At the top, phases 1 to 3 clock only
# lockup latches, so the helper gives their scan inputs no reference pin and times them from the bare clock edge,
# about 230 ps earlier than sign-off does. Those inputs are timed here from the latch whose rising-edge arrival
# lies nearest the mean opening-edge arrival of the phase's latches, by the rule that sign-off applies.
set scan_budget [expr {0.4 * [get_property [get_clocks shift_ph0] period]}]
set ports_by_clock [dict create]
foreach port [get_ports scan_in*] {
  set path [find_timing_paths -from $port -path_delay min]
  if {[llength $path] == 0} {
    error "[get_full_name $port] reaches no timed endpoint"
  }
  dict lappend ports_by_clock [get_full_name [get_property $path startpoint_clock]] $port
}
foreach clock [get_clocks shift_ph*] {
  set name [get_full_name $clock]
  set registers 0
  foreach cell [all_registers -rise_clock $name -edge_triggered] {
    if {![get_property $cell is_macro]} {
      incr registers
    }
  }
  if {$registers > 0} {
    continue
  }
  set latches [all_registers -clock $name -level_sensitive -clock_pins]
  if {[llength $latches] == 0} {
    error "$name clocks neither a register nor a latch at the top"
  }
  set waveform [$clock waveform]
  set rise [sta::time_sta_ui [lindex $waveform 0]]
  set fall [sta::time_sta_ui [lindex $waveform 1]]
  set opening 0.0
  foreach pin $latches {
    set opening [expr {$opening + ([get_property $pin arrival_min_fall] + [get_property $pin arrival_max_fall]) / 2 - $fall}]
  }
  set mean [expr {$opening / [llength $latches]}]
  set ranked {}
  foreach pin $latches {
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 - $rise}]
    lappend ranked [list [expr {abs($arrival - $mean)}] [get_full_name $pin]]
  }
  set reference [get_pins [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]]

  if {![dict exists $ports_by_clock $name]} {
    error "no scan input is timed against $name"
  }
  set ports [dict get $ports_by_clock $name]
  puts "eco: [llength $ports] scan inputs of $name from [get_full_name $reference]"
  set_input_delay -clock $name -reference_pin $reference -max $scan_budget $ports
  set_input_delay -clock $name -reference_pin $reference -min 0 $ports
}

# hold slack at each engine scan input
set engine_pins [get_pins u_engine_*/scan_in*]
if {[llength $engine_pins] != 160} {
  error "expected 160 engine scan inputs, found [llength $engine_pins]"
}
proc hold_slack {pin} {
  set path [find_timing_paths -to $pin -path_delay min]
  if {[llength $path] == 0} {
    error "[get_full_name $pin] has no hold check"
  }
  return [get_property $path slack]
}
set before [dict create]
foreach pin $engine_pins {
  dict set before [get_full_name $pin] [hold_slack $pin]
}

# delay cells by slack
# This tool credits no clock reconvergence on a path from an input delay with a reference pin, where sign-off
# credits 16 to 20 ps on these paths, so its slack here is the lower one and the margin stays small. The new nets
# have no parasitics until extraction, so each round adds one cell to every input still short and times again.
set hold_margin 10
set delay_cell HB1xp67_ASAP7_75t_L
remove_fillers
global_route -start_incremental
set inserted 0
set repaired [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach pin $engine_pins {
    if {[hold_slack $pin] < $hold_margin} {
      lappend short $pin
    }
  }
  if {[llength $short] == 0} {
    break
  }
  foreach pin $short {
    set pin_name [get_full_name $pin]
    regsub -all {[^A-Za-z0-9_]} $pin_name _ name
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name scan_hold_${name}_$round \
      -net_name scan_hold_${name}_$round
    dict incr repaired $pin_name
    incr inserted
  }
  puts "eco: round $round, [llength $short] engine scan inputs under $hold_margin ps"
}
detailed_placement
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set_thread_count $::env(PNR_THREADS)
filler_placement {FILLER* DECAP*}
global_connect
check_placement
save_stage 5_route_scan

# the result on fresh parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $result_dir/5_route_scan.spef
read_spef $result_dir/5_route_scan.spef

set table [open $reports/scan_inputs.tsv w]
puts $table "pin\tbefore_ps\tdelay_cells\tafter_ps"
set worst_before 1e30
set worst_after 1e30
foreach pin $engine_pins {
  set pin_name [get_full_name $pin]
  set cells [expr {[dict exists $repaired $pin_name] ? [dict get $repaired $pin_name] : 0}]
  set after [hold_slack $pin]
  set worst_before [expr {min($worst_before, [dict get $before $pin_name])}]
  set worst_after [expr {min($worst_after, $after)}]
  puts $table [format "%s\t%.1f\t%d\t%.1f" $pin_name [dict get $before $pin_name] $cells $after]
}
close $table
report_checks -path_delay min -to $engine_pins -group_path_count 5 -digits 1 > $reports/scan_hold_paths.txt

set summary [open $reports/summary.txt w]
puts $summary [format "shift hold at the engine scan inputs, fast: %.1f ps before, %.1f ps after" $worst_before $worst_after]
puts $summary [format "shift hold, fast, whole top: %.1f ps" [worst_slack -min]]
puts $summary "delay cells $inserted on [dict size $repaired] of [llength $engine_pins] engine scan inputs"
close $summary
