set level $::env(IR_LEVEL)
set database $::env(IR_DB)
set corner $::env(IR_CORNER)
set parasitics $::env(IR_PARASITICS)
set out_dir $::env(IR_OUT)
foreach file [list $database constraints/$level/shift.sdc] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
if {$parasitics ne "estimate" && ![file readable $parasitics]} {
  error "$parasitics is missing"
}

source flow/lib/kit.tcl
set_thread_count $::env(PNR_THREADS)
read_kit [list $corner]
read_db $database

# the kit gives M8 and M9 no resistance, and the sign-off command takes this value for both
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set ::clock_tree_built 1
read_sdc constraints/$level/shift.sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "estimate"} {
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

file mkdir $out_dir
set summary {}
proc figure {item value} {
  lappend ::summary "$item\t$value"
}
figure level $level
figure data $::env(IR_DATA)
set supply [dict get {slow 0.63 typical 0.70 fast 0.77} $corner]
figure supply_v $supply
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells whose supply pins are on no net draw no current, so the drop would come out low
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]
      break
    }
  }
}
set listing [open $out_dir/unconnected_supply.txt w]
puts $listing [join $unconnected \n]
close $listing
figure unconnected_supply [llength $unconnected]

# shift activity: every scan flop changes once in each pulse of its phase, and so do the inputs that top flops drive;
# the mode's clocks give the tree its own rate, the core clock up to the phase gates and the phase clock behind them
set shift_clock [expr {$level eq "kv_array" ? "shift_ph0" : "clk"}]
set activity 1.25
figure activity "every scan flop toggling once a shift period, times $activity"
set_power_activity -input -activity 0
set active_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name ni {scan_en test_mode rst_n lite_rst_n} && ($level eq "kv_engine" || [string match scan_in* $name])} {
    lappend active_inputs $port
  }
}
set_power_activity -input_ports $active_inputs -activity $activity -clock $shift_clock
set scan_outputs {}
foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
  lappend scan_outputs [get_pins [get_full_name $cell]/QN]
}
if {[llength $scan_outputs] == 0} {
  error "no scan flop in $database"
}
set_power_activity -pins $scan_outputs -activity $activity -clock $shift_clock

# idle SRAMs at the plan's figure in place of their model's
set sram_power 1e-4
set srams 0
foreach cell [get_cells -quiet -filter "ref_name == fakeram_256x64"] {
  set_pdnsim_inst_power -inst [get_full_name $cell] -power $sram_power -corner $corner
  incr srams
}

# each engine copy at the power of the engine's own run
set engines 0
if {$level eq "kv_array"} {
  set engine_summary [open $::env(IR_ENGINE_SUMMARY)]
  set engine_power ""
  foreach line [split [read $engine_summary] \n] {
    regexp {^power_mw\t([0-9.eE+-]+)$} $line -> engine_power
  }
  close $engine_summary
  if {$engine_power eq ""} {
    error "no engine power in $::env(IR_ENGINE_SUMMARY)"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "kv_engine"} {
      continue
    }
    set name [$inst getName]
    set_pdnsim_inst_power -inst $name -power [expr {$engine_power / 1000.0}] -corner $corner
    set box [$inst getBBox]
    figure engine:$name [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    incr engines
  }
  if {$engines != 8} {
    error "$engines engines in $database, 8 expected"
  }
  figure engine_power_mw $engine_power
}

# the cells' power, with the SRAMs' and engines' own figures in place of their models'
report_power -corner $corner -digits 6 > $out_dir/power.txt
with_output_to_variable power_json {
  report_power -corner $corner -digits 6 -format json
}
if {![regexp {"Macro": \{[^\}]*"total": ([0-9.eE+-]+)} $power_json -> macro_power]
    || ![regexp {"Total": \{[^\}]*"total": ([0-9.eE+-]+)} $power_json -> total_power]} {
  error "unparsed power report"
}
set power [expr {$total_power - $macro_power + $srams * $sram_power}]
if {$level eq "kv_array"} {
  set power [expr {$power + $engines * $engine_power / 1000.0}]
}
figure power_mw [format %.4f [expr {1000.0 * $power}]]
figure sram_mw [format %.4f [expr {1000.0 * $srams * $sram_power}]]

# sources: the bumps on M9 at the top, and at an engine its M6 supply pins every 10.8 um, the pitch of the top's
# M7 straps that feed them
proc write_sources {net_name file_name volts} {
  global block dbu level
  set file [open $file_name w]
  set count 0
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      set x1 [expr {double([$box xMin]) / $dbu}]
      set y1 [expr {double([$box yMin]) / $dbu}]
      set x2 [expr {double([$box xMax]) / $dbu}]
      set y2 [expr {double([$box yMax]) / $dbu}]
      if {$level eq "kv_array"} {
        puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] \
          [expr {max($x2 - $x1, $y2 - $y1)}] $volts]
        incr count
        continue
      }
      for {set x [expr {$x1 + 5.4}]} {$x < $x2} {set x [expr {$x + 10.8}]} {
        puts $file [format "%.3f, %.3f, 1.0, %.3f" $x [expr {($y1 + $y2) / 2}] $volts]
        incr count
      }
    }
  }
  close $file
  if {$count == 0} {
    error "$net_name has no source"
  }
  return $count
}

foreach {net volts} [list VDD $supply VSS 0] {
  set sources [write_sources $net $out_dir/$net.sources.csv $volts]
  puts "$net: $sources sources"
  set_pdnsim_net_voltage -net $net -voltage $volts -corner $corner
  analyze_power_grid -net $net -corner $corner -vsrc $out_dir/$net.sources.csv \
    -voltage_file $out_dir/$net.voltage.csv -error_file $out_dir/$net.errors.txt
}

# the summary comes last, so that a session that stops early leaves none
set file [open $out_dir/summary.tsv.new w]
puts $file [join $summary \n]
close $file
file rename -force $out_dir/summary.tsv.new $out_dir/summary.tsv
