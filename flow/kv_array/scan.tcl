set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# phase of a clock net: back through clock gates and buffers to the clock unit's phase gate
proc clock_phase {net} {
  global net_phase
  set start [$net getName]
  if {[info exists net_phase($start)]} {
    return $net_phase($start)
  }
  set phase -1
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {\.u_gate_ph([0-9])\.u_icg$} [$inst getName] -> phase]} {
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set net_phase($start) $phase
  return $phase
}

# a net back through buffers to the cell that makes it
proc source_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# top flops, all on phase 0
set top_flops [scan_flops]
set top_phase 0
foreach flop $top_flops {
  set inst [lindex $flop 2]
  set phase [clock_phase [[$inst findITerm CLK] getNet]]
  if {$phase != $top_phase} {
    error "scan: [$inst getName] is clocked on phase $phase, not on the top's phase $top_phase"
  }
}

# engine chains with their phases and the places of their scan_out pins
set engines {}
foreach cell [get_cells -filter "ref_name == kv_engine" *] {
  set name [get_full_name $cell]
  regexp {([0-9]+)$} $name -> index
  lappend engines [list $index [$block findInst $name]]
}
set engines [lsort -integer -index 0 $engines]
set chains_per_engine [llength [get_pins u_engine_0/scan_in*]]
set chain_count [expr {[llength $engines] * $chains_per_engine}]
if {$chain_count != [llength [get_ports scan_in*]]} {
  error "scan: $chain_count engine chains against [llength [get_ports scan_in*]] scan inputs"
}

set chains {}
foreach engine $engines {
  lassign $engine index inst
  set phase [clock_phase [[$inst findITerm clk] getNet]]
  if {$phase < $top_phase} {
    error "scan: [$inst getName] on phase $phase would pass its bits to a later phase"
  }
  for {set k 0} {$k < $chains_per_engine} {incr k} {
    set pin [$inst findITerm "scan_out\[$k\]"]
    set box [$pin getBBox]
    lappend chains [list [expr {$index * $chains_per_engine + $k}] $inst $k $phase \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# each row's chains share the flops of their half of the die, cut west to east into stripes of equal
# count and given to the chains in the order of their engine pins
set die [$block getDieArea]
set spine_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set lower_chains {}
set upper_chains {}
foreach chain $chains {
  if {[lindex $chain 5] < $spine_middle} {
    lappend lower_chains $chain
  } else {
    lappend upper_chains $chain
  }
}
set by_height [lsort -integer -index 1 $top_flops]
set lower_share [expr {[llength $by_height] * [llength $lower_chains] / $chain_count}]
set row_flops [list [lrange $by_height 0 [expr {$lower_share - 1}]] [lrange $by_height $lower_share end]]

set segments {}
foreach row_chains [list $lower_chains $upper_chains] flops $row_flops {
  set row_chains [lsort -integer -index 4 $row_chains]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set count [llength $row_chains]
  for {set i 0} {$i < $count} {incr i} {
    set chain [lindex $row_chains $i]
    set stripe [lrange $flops [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]

    # the stripe is walked in an even number of columns, east to west, out from the engine's edge and back;
    # about sqrt(width * flops / (3 * height)) columns balance the steps across a column against those along it
    set entry_y [lindex $chain 5]
    set distance {}
    set xs {}
    set heights {}
    foreach flop $stripe {
      set away [expr {abs([lindex $flop 1] - $entry_y)}]
      lappend distance [linsert $flop end $away]
      lappend xs [lindex $flop 0]
      lappend heights $away
    }
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$heights] - [tcl::mathfunc::min {*}$heights])}]
    set columns [expr {max(2, 2 * round(sqrt(double($width) * [llength $stripe] / (3.0 * $height)) / 2))}]
    set by_x [lsort -integer -decreasing -index 0 $distance]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set part [lrange $by_x [expr {$column * [llength $by_x] / $columns}] \
        [expr {($column + 1) * [llength $by_x] / $columns - 1}]]
      lappend order {*}[lsort -integer [expr {$column % 2 ? "-decreasing" : "-increasing"}] -index 3 $part]
    }

    # a synchronizer's first stage must not end a chain, because scan_out would then tap the crossing
    if {[string match *.stage1* [[lindex $order end 2] getName]]} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }
    dict set segments [lindex $chain 0] $order
  }
}

# scan_out is held low with the internal scan enable, found at the source of any flop's SE net
set scan_enable [source_net [[[lindex $top_flops 0 2] findITerm SE] getNet]]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set latches 0
set lengths {}

foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index engine k phase pin_x pin_y
  set engine_net [[$engine findITerm "scan_out\[$k\]"] getNet]
  if {$engine_net eq "NULL"} {
    set engine_net [odb::dbNet_create $block "scan_engine_out_$index"]
    [$engine findITerm "scan_out\[$k\]"] connect $engine_net
  }

  # where the phase changes, a lockup latch on the engine's clock holds the bit while that clock is high
  set previous $engine_net
  if {$phase != $top_phase} {
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$index"]
    [$latch findITerm D] connect $engine_net
    [$latch findITerm CLK] connect [[$engine findITerm clk] getNet]
    set previous [odb::dbNet_create $block "scan_lockup_out_$index"]
    [$latch findITerm Q] connect $previous
    set box [$engine getBBox]
    set offset [expr {2 * $dbu}]
    place_near $latch $pin_x [expr {$pin_y > $spine_middle ? [$box yMin] - $offset : [$box yMax] + $offset}]
    incr latches
  }

  foreach flop [dict get $segments $index] {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # the port's buffer, which the synthesis tied low, now takes the chain's end gated by the scan enable
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set buffer [[$port_net getFirstOutput] getInst]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $gated
  place_near $gate {*}[$buffer getLocation]

  lappend lengths [llength [dict get $segments $index]]
}

puts "scan: [llength $top_flops] top flops in $chain_count segments of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths], $latches lockup latches"
