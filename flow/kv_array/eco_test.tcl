source flow/kv_array/setup.tcl
load_stage 5_route_eco
set_dont_use {HB*xp67_ASAP7_75t_L}
set reports $result_dir/reports/5_route_test
file mkdir $reports
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $result_dir/5_route_eco.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_before.txt

# The functional SDC holds the clock unit's registered test mode and scan enable by case analysis, and repair
# leaves every net behind a constant pin as it is, so the test-mode net to the engines and the scan enable tree
# crossed the spine unbuffered. Those pins and the test ports are released here, and held again for the reports.
set case_pins {
  {0 port test_mode}
  {0 port scan_en}
  {1 pin u_clock_unit.test_mode_sync*/QN}
  {1 pin u_clock_unit.scan_enable*/QN}
}
proc case_objects {kind pattern} {
  if {$kind eq "port"} {
    return [get_ports $pattern]
  }
  return [get_pins $pattern]
}
foreach entry $case_pins {
  lassign $entry value kind pattern
  unset_case_analysis [case_objects $kind $pattern]
}

# scan_out must be low whenever scan_en is, and the clock unit's own enable falls up to a frame later
remove_fillers
global_route -start_incremental
set scan_en_net NULL
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set scan_en_net [[[$iterm getInst] findITerm Y] getNet]
    break
  }
}
if {$scan_en_net eq "NULL"} {
  error "no buffer on the scan_en pin"
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match scan_out_gate_* [$inst getName]]} {
    set pin [$inst findITerm B]
    $pin disconnect
    $pin connect $scan_en_net
    incr gates
  }
}
puts "eco: $gates scan_out gates on [$scan_en_net getName]"
if {$gates != 160} {
  error "expected 160 scan_out gates, found $gates"
}

# repair only the nets that break a limit or come near it, so that routed nets elsewhere keep their wires and
# timing. This extraction reads 8 to 12% less capacitance than sign-off's, and on H15 a scan enable net that it
# read within the kit's 320 ps slew limit broke it at sign-off (322.8 ps), so a pin counts from 85% of the limit.
proc repair_listed {report_file extra_nets} {
  set block [ord::get_db_block]
  set_max_transition 272 [current_design]
  report_check_types -max_slew -max_capacitance -violators > $report_file
  set targets [dict create]
  foreach net $extra_nets {
    dict set targets [$net getName] $net
  }
  set report [open $report_file]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        error "no pin $name in the block"
      }
      set net [$iterm getNet]
      dict set targets [$net getName] $net
    }
  }
  close $report
  foreach net [$block getNets] {
    $net setDoNotTouch 1
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
  }
  dict for {name net} $targets {
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 0
      }
    }
  }
  puts "eco: [dict size $targets] nets open to repair"
  repair_design -slew_margin 15 -cap_margin 10
  set_max_transition 320 [current_design]
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  detailed_placement
  global_route -end_incremental
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc [file rootname $report_file]_drc.rpt -verbose 1
  set_thread_count $::env(PNR_THREADS)
  return [dict size $targets]
}

repair_listed $reports/limits_released.txt [list $scan_en_net]

# nets that the new route made longer get a second round
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $result_dir/5_route_test.spef
foreach corner {slow fast} {
  read_spef -corner $corner $result_dir/5_route_test.spef
}
global_route -start_incremental
repair_listed $reports/limits_second.txt {}

filler_placement {FILLER* DECAP*}
global_connect
check_placement
save_stage 5_route_test

foreach entry $case_pins {
  lassign $entry value kind pattern
  set_case_analysis $value [case_objects $kind $pattern]
}

# the result on fresh parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $result_dir/5_route_test.spef
foreach corner {slow fast} {
  read_spef -corner $corner $result_dir/5_route_test.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_after.txt
set summary [open $reports/summary.txt w]
puts $summary [format "after: setup %.1f ps slow, tns %.1f ps, hold %.1f ps fast" [worst_slack -max -corner slow] \
  [total_negative_slack -max] [worst_slack -min -corner fast]]
close $summary
report_checks -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 -format end > $reports/setup_ends.txt
