proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc database_units {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc instance_center {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# a cell of the trunk at a site near (x, y) microns, on the row there; detailed placement settles overlaps
proc place_clock_cell {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set target_x [database_units $x]
  set target_y [database_units $y]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $target_y) + max(0, [$box xMin] - $target_x, $target_x - [$box xMax])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set box [$best getBBox]
  set site_width [[$best getSite] getWidth]
  set column [expr {max(0, ([database_units $x] - [$box xMin]) / $site_width)}]
  set left [expr {min([$box xMin] + $column * $site_width, [$box xMax] - [$master getWidth])}]
  $inst setOrient [$best getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_cell {inst x y} {
  set box [$inst getBBox]
  $inst setLocation [expr {[database_units $x] - [$box getDX] / 2}] [expr {[database_units $y] - [$box getDY] / 2}]
}

# a buffer at (x, y) driven from net, with a new net of its own name on its output
proc clock_buffer {name master_name x y net} {
  set inst [place_clock_cell $name $master_name $x $y]
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create [ord::get_db_block] $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::clock_trunk_cells [$inst getName]
  return $output
}

# a chain of buffers from (x0, y0) to (x1, y1), one every step microns, the last one at the end
proc clock_repeaters {name master_name x0 y0 x1 y1 step net} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $index / double($count)}]
    set net [clock_buffer ${name}_$index $master_name $x $y $net]
  }
  return $net
}

proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# tap of a point: eight columns across the die and the two halves of the spine
proc tap_of {x y} {
  set column [expr {min($::tap_columns - 1, max(0, int($x / $::tap_pitch)))}]
  set row [expr {$y < $::spine_middle ? 0 : 1}]
  return $column,$row
}

# the registers behind a gate, split by tap; the gate keeps its largest group and a copy on the same enables
# takes each other one, placed at the group's centre
proc split_clock_gate {gate} {
  set block [ord::get_db_block]
  set gated_net [[output_pin $gate] getNet]
  set groups [dict create]
  foreach iterm [loads_of $gated_net] {
    lassign [instance_center [$iterm getInst]] x y
    dict lappend groups [tap_of $x $y] [list $iterm $x $y]
  }
  # a group too small for a gate of its own joins a larger one at a neighbouring tap
  set order [lsort -integer -decreasing -index 1 [lmap {tap members} $groups {list $tap [llength $members]}]]
  foreach entry [lrange $order 1 end] {
    lassign $entry tap size
    if {$size >= $::smallest_gate_group} {
      continue
    }
    lassign [split $tap ,] column row
    set nearest ""
    foreach other $order {
      lassign $other other_tap other_size
      lassign [split $other_tap ,] other_column other_row
      set distance [expr {abs($other_column - $column) * 4 + abs($other_row - $row)}]
      if {$other_size >= $::smallest_gate_group && $distance <= 5 && ($nearest eq "" || $distance < $nearest_distance)} {
        set nearest $other_tap
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      continue
    }
    dict lappend groups $nearest {*}[dict get $groups $tap]
    dict unset groups $tap
  }
  set order [lsort -integer -decreasing -index 1 [lmap {tap members} $groups {list $tap [llength $members]}]]
  set nets {}
  foreach entry $order {
    set tap [lindex $entry 0]
    set members [dict get $groups $tap]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    if {$entry eq [lindex $order 0]} {
      set inst $gate
      set net $gated_net
      move_cell $inst $x $y
    } else {
      set name "[string map {\\ {} [ _ ] _} [$gate getName]]_tap[string map {, _} $tap]"
      set inst [place_clock_cell $name [[$gate getMaster] getName] $x $y]
      foreach iterm [$gate getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && ![$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
          [$inst findITerm [[$iterm getMTerm] getName]] connect $pin_net
        }
      }
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [output_pin $inst] connect $net
      move_pins [lmap member $members {lindex $member 0}] $net
    }
    lappend nets [list $tap [clock_pin $inst] $net]
  }
  return $nets
}

# a binary tree of buffers along the spine from (x, y) over span microns, halved at each level down to one
# tap column, then split into the two halves of the spine; returns {tap net} pairs
proc spine_tree {name net x y span} {
  if {$span < 1.01 * $::tap_pitch} {
    set taps {}
    foreach offset [list [expr {-$::spine_height / 4}] [expr {$::spine_height / 4}]] {
      set tap [tap_of $x [expr {$y + $offset}]]
      lappend taps $tap [clock_buffer clock_tap_[string map {, _} $tap] $::tap_buffer $x [expr {$y + $offset}] $net]
    }
    return $taps
  }
  set taps {}
  foreach side {-1 1} label {w e} {
    set child_x [expr {$x + $side * $span / 4}]
    set child_net $net
    # long branches get a repeater half way
    if {$span / 4 > $::trunk_segment} {
      set child_net [clock_buffer ${name}${label}_repeater $::trunk_buffer [expr {$x + $side * $span / 8}] $y $child_net]
    }
    set child_net [clock_buffer ${name}${label} $::trunk_buffer $child_x $y $child_net]
    lappend taps {*}[spine_tree ${name}${label} $child_net $child_x $y [expr {$span / 2}]]
  }
  return $taps
}

# clock pins of the registers below a net, through buffers and gates
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set output [output_pin $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      lappend sinks {*}[tree_sinks [$output getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# clock pins of the gates and free-branch buffers below a tap
proc group_roots {net} {
  set roots {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] || [string match clock_free_* [$inst getName]]} {
      lappend roots $iterm
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend roots {*}[group_roots [[output_pin $inst] getNet]]
    }
  }
  return $roots
}

# mean arrival at the slow corner, midway between early and late, over an even sample of the pins
proc mean_arrival {iterms {count 16}} {
  if {![info exists ::register_pins]} {
    foreach pin [all_registers -clock_pins] {
      dict set ::register_pins [get_full_name $pin] $pin
    }
  }
  set step [expr {max(1, [llength $iterms] / $count)}]
  set sum 0.0
  set found 0
  for {set index 0} {$index < [llength $iterms]} {incr index $step} {
    set iterm [lindex $iterms $index]
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {![dict exists $::register_pins $name]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene slow -digits 3 [dict get $::register_pins $name]}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr found
    }
  }
  if {!$found} {
    return ""
  }
  expr {$sum / $found}
}

# delay buffers in front of a clock pin, beside its cell
proc delay_clock_pin {iterm count name} {
  set net [$iterm getNet]
  lassign [instance_center [$iterm getInst]] x y
  for {set index 1} {$index <= $count} {incr index} {
    set net [clock_buffer ${name}_$index $::delay_buffer $x $y $net]
  }
  $iterm disconnect
  $iterm connect $net
}

# {root pin, mean arrival, registers} of each branch below the taps
proc branch_arrivals {tap_nets} {
  set branches {}
  foreach net $tap_nets {
    foreach root [group_roots $net] {
      set sinks [tree_sinks [[output_pin [$root getInst]] getNet]]
      set mean [mean_arrival $sinks 8]
      if {$mean ne ""} {
        lappend branches [list $root $mean [llength $sinks]]
      }
    }
  }
  return $branches
}

# the arrival of the branch that leaves a tenth of the registers later
proc tenth_latest {branches} {
  set total [tcl::mathop::+ {*}[lmap branch $branches {lindex $branch 2}]]
  set counted 0
  foreach branch [lsort -real -decreasing -index 1 $branches] {
    incr counted [lindex $branch 2]
    if {$counted >= 0.1 * $total} {
      return [lindex $branch 1]
    }
  }
}

# delay buffers in front of the branches earlier than target; returns the mean delay added to a register
proc delay_branches {branches target} {
  set total [tcl::mathop::+ {*}[lmap branch $branches {lindex $branch 2}]]
  set added 0.0
  foreach branch $branches {
    lassign $branch root mean size
    set count [expr {round(($target - $mean) / $::delay_step)}]
    if {$count > 0} {
      delay_clock_pin $root $count clock_delay_[incr ::delay_count]
      set added [expr {$added + $count * $::delay_step * $size / double($total)}]
    }
  }
  return $added
}

# legal places for new cells, and wires from a global route
proc clock_parasitics {} {
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
