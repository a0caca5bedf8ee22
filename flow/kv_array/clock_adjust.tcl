set block [ord::get_db_block]

# latency of a clock pin at the slow corner, midway between early and late, in ps
proc slow_latency {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_adjust: no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# The phase gates stand near the root, about 600 ps ahead of the registers that drive their enables, and in
# shift the enable path from these registers missed by 18 ps. They feed nothing but the gates, so they take
# their clock from further up their own branch. The sequencer's paths into them have most of a cycle to spare.
set phase_lead 110.0
foreach index {0 1 2 3} {
  set inst [$block findInst "u_clock_unit.phase_open\[$index\]\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "clock_adjust: phase_open\[$index\] register not found"
  }
  set clock_pin [$inst findITerm CLK]
  set start [slow_latency [get_pins [$inst getName]/CLK]]
  set net [$clock_pin getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$start - [slow_latency [get_pins [[$driver getInst] getName]/A]] >= $phase_lead} {
      break
    }
  }
  if {$net ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $net
  }
  estimate_parasitics -placement
  puts [format "clock_adjust: %s from %.1f to %.1f ps on %s" [$inst getName] $start \
    [slow_latency [get_pins [$inst getName]/CLK]] [$net getName]]
}
