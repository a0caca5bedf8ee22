set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set engine_netlist $::env(ENGINE_NETLIST)
set engine_spef $::env(ENGINE_SPEF)
set array_netlist $::env(ARRAY_NETLIST)
set array_spef $::env(ARRAY_SPEF)
foreach file [list $engine_netlist $engine_spef $array_netlist $array_spef constraints/kv_array/$mode.sdc] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

source flow/lib/kit.tcl
set_thread_count $::env(PNR_THREADS)
read_kit [list $corner]

# the engine as a module of the top's netlist, so that every copy is timed through its own cells
read_verilog $engine_netlist
read_verilog $array_netlist
link_design -hier kv_array
set engines {}
for {set index 0} {$index < 8} {incr index} {
  set cell [get_cells -quiet u_engine_$index]
  if {[llength $cell] != 1 || ![string match kv_engine* [get_property $cell ref_name]]} {
    error "u_engine_$index is not linked to the engine's netlist"
  }
  lappend engines u_engine_$index
}

proc read_parasitics {} {
  global array_spef engine_spef engines
  read_spef $array_spef
  foreach engine $engines {
    read_spef -path $engine $engine_spef
  }
}
read_parasitics

set ::clock_tree_built 1
read_sdc constraints/kv_array/$mode.sdc
set_propagated_clock [all_clocks]

# the top's constraints never see the SRAMs, which have a typical view only and take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# the constraints set port loads after the parasitics were read, and a load set later is timed wrongly until they
# are read again
read_parasitics

file mkdir $out_dir
set summary {}
proc figure {item value} {
  lappend ::summary "$item\t$value"
}
proc slack_ps {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}
figure data $::env(FLAT_DATA)

# drivers without parasitics, other than tie cells and drivers of nothing
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match {Found *} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
    if {[llength $pin] == 0} {
      error "unparsed line of the annotation report: $line"
    }
  } else {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match TIE* $cell]} {
      continue
    }
  }
  # one step from an output also crosses the cell's arcs to its other outputs, which are no loads
  set owner [expr {[get_property $pin is_port] ? "" : [get_full_name [get_cells -of_objects $pin]]}]
  foreach reached [get_fanout -from $pin -pin_levels 1 -trace_arcs all] {
    if {[get_property $reached is_port] || [get_full_name [get_cells -of_objects $reached]] ne $owner} {
      lappend unannotated $name
      break
    }
  }
}
set listing [open $out_dir/unannotated.txt w]
puts $listing [join $unannotated \n]
close $listing
figure unannotated_drivers [llength $unannotated]

# slack
figure setup_wns_ps [slack_ps [worst_slack -max]]
figure setup_tns_ps [format %.1f [total_negative_slack -max]]
figure hold_wns_ps [slack_ps [worst_slack -min]]
figure hold_tns_ps [format %.1f [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  -digits 1 > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  -digits 1 > $out_dir/hold_paths.txt

# shift paths between phases, scan and functional alike
# from phase k to phase 0 each chain crosses once, behind its lockup latch, and only paths into scan inputs are
# judged here; scan data from an earlier phase into a later one would shoot through, so any such path is counted
if {$mode eq "shift"} {
  file delete $out_dir/cross_phase_paths.txt
  set crossings [open $out_dir/cross_phase.txt w]
  set forward_scan 0
  foreach from {0 1 2 3} {
    foreach to {0 1 2 3} {
      if {$from == $to} {
        continue
      }
      foreach delay {min max} {
        set paths [find_timing_paths -from [get_clocks shift_ph$from] -to [get_clocks shift_ph$to] -path_delay $delay \
          -group_path_count 200000 -endpoint_path_count 1]
        if {[llength $paths] == 200000} {
          error "paths from shift_ph$from to shift_ph$to were cut off at 200000"
        }
        set worst 1e30
        set worst_scan 1e30
        set scan 0
        set scan_ends {}
        foreach path $paths {
          set slack [get_property $path slack]
          set worst [expr {min($worst, $slack)}]
          if {[get_property [get_property $path endpoint] name] eq "SI"} {
            incr scan
            lappend scan_ends [get_property $path endpoint]
            set worst_scan [expr {min($worst_scan, $slack)}]
          }
        }
        puts $crossings [format "%d to %d %s: %d paths, worst slack %s ps, %d into scan inputs, worst slack %s ps" \
          $from $to $delay [llength $paths] [slack_ps $worst] $scan [slack_ps $worst_scan]]
        if {$to == 0} {
          set kind [expr {$delay eq "min" ? "hold" : "setup"}]
          figure cross_${kind}_ps:$from [slack_ps $worst_scan]
          if {$delay eq "min"} {
            figure cross_scan_paths:$from $scan
          }
          if {$scan > 0} {
            report_checks -from [get_clocks shift_ph$from] -to $scan_ends -path_delay $delay -group_path_count 3 \
              -endpoint_path_count 1 -digits 1 >> $out_dir/cross_phase_paths.txt
          }
        } elseif {$from < $to && $delay eq "max"} {
          incr forward_scan $scan
        }
      }
    }
  }
  close $crossings
  figure forward_scan_paths $forward_scan
}

# port registers: those at the engines' boundary on both sides, and those at the top's ports; static inputs and
# clocks reach every flop or none and are left out, and so are the resets at the top's pins, whose paths are timed
# without clock latency
set static_inputs {clk scan_en test_mode}
set ends {}
set starts {}
foreach engine $engines {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $engine] -filter "direction == input"] {
    if {[get_property $pin name] ni $static_inputs} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects [get_cells $engine] -filter "direction == output"]
  lappend ends {*}[get_fanout -from $inputs -endpoints_only] {*}[get_fanout -from $outputs -endpoints_only]
  lappend starts {*}[get_fanin -to $inputs -startpoints_only] {*}[get_fanin -to $outputs -startpoints_only]
}
set top_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni [concat $static_inputs rst_n lite_rst_n]} {
    lappend top_inputs $port
  }
}
set top_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ne "csr_clk"} {
    lappend top_outputs $port
  }
}
lappend ends {*}[get_fanout -from $top_inputs -endpoints_only]
lappend starts {*}[get_fanin -to $top_outputs -startpoints_only]

set registers {}
foreach pin [concat $ends $starts] {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate] || [get_property $cell is_macro]} {
    continue
  }
  dict set registers [get_full_name $cell] 1
}

# latest clock arrival at each, grouped by the clocks that reach it
set arrivals {}
foreach name [dict keys $registers] {
  set clock_pin [get_pins -quiet $name/CLK]
  if {[llength $clock_pin] == 0} {
    error "port register $name has no CLK pin"
  }
  set clocks {}
  foreach clock [get_property $clock_pin clocks] {
    lappend clocks [get_full_name $clock]
  }
  set clocks [lsort $clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set level top
  regexp {^(u_engine_[0-9]+)/} $name -> level
  dict lappend arrivals [join $clocks +] [list [get_property $clock_pin arrival_max_rise] $level $name]
}
set listing [open $out_dir/port_registers.tsv w]
puts $listing "clock\tarrival_ps\tlevel\tregister"
dict for {clocks members} $arrivals {
  set members [lsort -real -index 0 $members]
  foreach member $members {
    lassign $member arrival level name
    puts $listing [format "%s\t%.1f\t%s\t%s" $clocks $arrival $level $name]
  }
  lassign [lindex $members 0] early - early_name
  lassign [lindex $members end] late - late_name
  figure port_registers:$clocks [llength $members]
  figure port_skew_ps:$clocks [format %.1f [expr {$late - $early}]]
  figure port_skew_pair:$clocks "$early_name ([format %.1f $early] ps) to $late_name ([format %.1f $late] ps)"
}
close $listing
figure port_registers_unclocked [expr {[dict size $registers] - [llength [concat {*}[dict values $arrivals]]]}]

# the summary comes last, so that a session that stops early leaves none
set file [open $out_dir/summary.tsv.new w]
puts $file [join $summary \n]
close $file
file rename -force $out_dir/summary.tsv.new $out_dir/summary.tsv
