# timing at the slow corner, the worst paths by unit, area, threshold mix and congestion
proc report_stage {name} {
  set out $::result_dir/reports/$name
  file mkdir $out
  estimate_parasitics -placement

  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $out/worst_paths.txt
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/hold_paths.txt

  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  set summary [open $out/worst_paths_by_unit.tsv w]
  puts $summary "slack_ps\tstart_unit\tend_unit\tstart\tend"
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $summary [format "%.1f\t%s\t%s\t%s\t%s" [get_property $path slack] [unit_of $start] [unit_of $end] $start $end]
  }
  close $summary

  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set summary [open $out/summary.txt w]
  puts $summary "stage $name"
  puts $summary "cells $cells"
  puts $summary "cell_area_um2 [format %.1f $area]"
  puts $summary "slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
  close $summary
  report_design_area >> $out/summary.txt

  # setup is worst at the slow corner and hold at the fast one
  report_wns -max -digits 1 >> $out/summary.txt
  report_tns -max -digits 1 >> $out/summary.txt
  report_worst_slack -min -digits 1 >> $out/summary.txt

  global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
}

proc unit_of {name} {
  if {[regexp {^([^/]+)/} $name -> unit]} {
    return $unit
  }
  return top
}
