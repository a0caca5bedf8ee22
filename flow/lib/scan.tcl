# replace each flop by the scan flop of the same drive, under the same name;
# the masters differ in their pins, so the instance is made anew
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_(ASAP7_75t_L)$} [[$inst getMaster] getName] -> size suffix]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_$suffix] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
  }
  return $flops
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# cut the flops into vertical stripes of equal count; each chain runs down the west half
# of its stripe and back up the east half, so both of its ends lie at the north edge
proc stitch_scan_chains {count input_prefix output_prefix} {
  set block [ord::get_db_block]
  set flops [lsort -integer -index 0 [scan_flops]]
  set total [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$middle - 1}]]]
    set up [lsort -integer -index 1 [lrange $stripe $middle end]]
    set order [concat $down $up]

    set previous [[$block findBTerm "$input_prefix\[$chain\]"] getNet]
    foreach flop $order {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    # the port's buffer, which held it low, now drives it from the chain's last flop
    set port_net [[$block findBTerm "$output_prefix\[$chain\]"] getNet]
    set driver [$port_net getFirstOutput]
    set tie_net [[[$driver getInst] findITerm A] getNet]
    [[$driver getInst] findITerm A] connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    lappend lengths [llength $order]
  }
  return $lengths
}
