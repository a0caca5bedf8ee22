set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the cell that drives a net, back through buffers
proc scan_driver {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# the clock nets above a leaf, up through tree buffers and clock gates
proc clock_path {net} {
  global leaf_path
  set leaf [$net getName]
  if {[info exists leaf_path($leaf)]} {
    return $leaf_path($leaf)
  }
  set path {}
  while {$net ne "NULL"} {
    lappend path [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set leaf_path($leaf) $path
  return $path
}

# clock cost of a hop from one leaf to another: each stage of clock path that the two do not share, and each ps
# by which the capturing leaf is later than the launching one, since on such hops the derates and skew eat hold
set stage_cost 4.0
set late_cost 1.0
proc leaf_cost {from to} {
  global leaf_path arrival stage_cost late_cost leaf_costs
  if {$from eq $to} {
    return 0.0
  }
  if {[info exists leaf_costs($from,$to)]} {
    return $leaf_costs($from,$to)
  }
  set to_path $leaf_path($to)
  set stages [expr {[llength $leaf_path($from)] + [llength $to_path]}]
  set depth 0
  foreach net $leaf_path($from) {
    set other [lsearch -exact $to_path $net]
    if {$other >= 0} {
      set stages [expr {$depth + $other}]
      break
    }
    incr depth
  }
  set late [expr {max(0.0, [dict get $arrival $to] - [dict get $arrival $from])}]
  set leaf_costs($from,$to) [expr {$stage_cost * $stages + $late_cost * $late}]
}

# chain links: each top flop's predecessor on its SI pin
set top_flops [scan_flops]
set previous_of {}
foreach flop $top_flops {
  set inst [lindex $flop 2]
  dict set previous_of $inst [scan_driver [[$inst findITerm SI] getNet]]
}

# top segments, back from each scan_out gate to the engine pin or lockup latch
set segments {}
for {set index 0} {[set gate [$block findInst "scan_out_gate_$index"]] ne "NULL"} {incr index} {
  set order {}
  set flop [scan_driver [[$gate findITerm A] getNet]]
  while {$flop ne "NULL" && [dict exists $previous_of $flop]} {
    lappend order $flop
    set flop [dict get $previous_of $flop]
  }
  dict set segments $index [lreverse $order]
}
set segment_flops [tcl::mathop::+ {*}[lmap {index order} $segments {llength $order}]]
if {$segment_flops != [llength $top_flops]} {
  error "scan order: $segment_flops flops traced in [dict size $segments] segments against [llength $top_flops] top flops"
}

# clock leaf, place, early clock arrival and output slack of every flop
# a flop whose output has little setup slack weighs its hop's wire tenfold, because a long SI wire on that net
# cost the output ports of the transmit slice up to 80 ps
set critical_slack 50.0
set critical_weight 10.0
set leaf_of {}
set place_of {}
set arrival {}
set weight_of {}
foreach flop $top_flops {
  lassign $flop x y inst
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  clock_path $net
  dict set leaf_of $inst $leaf
  dict set place_of $inst [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {![dict exists $arrival $leaf]} {
    dict set arrival $leaf [get_property [get_pins [list [$inst getName]/CLK]] arrival_min_rise]
  }
  set slack [get_property [get_pins [list [$inst getName]/QN]] slack_max]
  dict set weight_of $inst [expr {[string is double -strict $slack] && $slack < $critical_slack ? $critical_weight : 1.0}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc nearest {place flops} {
  global place_of
  set best {}
  set best_distance Inf
  foreach flop $flops {
    set away [distance $place [dict get $place_of $flop]]
    if {$away < $best_distance} {
      set best $flop
      set best_distance $away
    }
  }
  return $best
}

# a hop's cost in um of wire; leaving a leaf adds a fixed 10 um to its clock cost
proc hop_cost {from to} {
  global place_of weight_of leaf_of
  set cost [expr {[dict get $weight_of $from] * [distance [dict get $place_of $from] [dict get $place_of $to]]}]
  set from_leaf [dict get $leaf_of $from]
  set to_leaf [dict get $leaf_of $to]
  if {$from_leaf ne $to_leaf} {
    set cost [expr {$cost + 10.0 + [leaf_cost $from_leaf $to_leaf]}]
  }
  return $cost
}

# the placement step cut each row into stripes across the clock leaves; the flops between each segment's ends
# are dealt out again within the row, leaf by leaf from east to west in the same counts, so that a stripe
# edge splits one leaf at most
set die [$block getDieArea]
set middle [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]
set rows {}
foreach {index order} $segments {
  set xs [lmap flop $order {lindex [dict get $place_of $flop] 0}]
  set ys [lmap flop $order {lindex [dict get $place_of $flop] 1}]
  set row [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] < $middle}]
  dict lappend rows $row [list $index [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
}
set dealt {}
foreach {row members} $rows {
  set members [lsort -real -decreasing -index 1 $members]
  set groups {}
  foreach member $members {
    foreach flop [lrange [dict get $segments [lindex $member 0]] 1 end-1] {
      dict lappend groups [dict get $leaf_of $flop] $flop
    }
  }
  set keyed {}
  dict for {leaf flops} $groups {
    set xs [lmap flop $flops {lindex [dict get $place_of $flop] 0}]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $flops]
  }
  set free {}
  foreach item [lsort -real -decreasing -index 0 $keyed] {
    lappend free {*}[lindex $item 1]
  }
  set position 0
  foreach member $members {
    set order [dict get $segments [lindex $member 0]]
    set count [expr {[llength $order] - 2}]
    dict set dealt [lindex $member 0] \
      [list [lindex $order 0] {*}[lrange $free $position [expr {$position + $count - 1}]] [lindex $order end]]
    incr position $count
  }
}

# per segment the first and last flops stay, which keeps the engine hop and the tail to scan_out; in between
# the flops run leaf by leaf, each leaf walked nearest first, and the next leaf is the cheapest hop from here
set new_segments {}
foreach index [lsort -integer [dict keys $dealt]] {
  set order [dict get $dealt $index]
  set first [lindex $order 0]
  set last [lindex $order end]
  set groups {}
  foreach flop [lrange $order 1 end-1] {
    dict lappend groups [dict get $leaf_of $flop] $flop
  }
  set last_leaf [dict get $leaf_of $last]
  set new_order [list $first]
  set flop $first
  set leaf [dict get $leaf_of $first]
  while {[dict size $groups] > 0} {
    if {![dict exists $groups $leaf]} {
      set best {}
      set best_cost Inf
      set place [dict get $place_of $flop]
      dict for {candidate flops} $groups {
        if {$candidate eq $last_leaf && [dict size $groups] > 1} {
          continue
        }
        set cost [hop_cost $flop [nearest $place $flops]]
        if {$cost < $best_cost} {
          set best $candidate
          set best_cost $cost
        }
      }
      set leaf $best
    }
    set flops [dict get $groups $leaf]
    dict unset groups $leaf
    while {[llength $flops] > 0} {
      set flop [nearest [dict get $place_of $flop] $flops]
      lappend new_order $flop
      set flops [lsearch -all -inline -not -exact $flops $flop]
    }
  }
  if {[llength $order] > 1} {
    lappend new_order $last
  }

  # then each costly hop tries to take in one of the eight flops nearest its start, where that lowers the cost
  for {set position 0} {$position < [llength $new_order] - 1} {incr position} {
    set from [lindex $new_order $position]
    set to [lindex $new_order $position+1]
    if {[hop_cost $from $to] < 8.0} {
      continue
    }
    set place [dict get $place_of $from]
    set near [lsort -real -index 0 [lmap flop [lrange $new_order 1 end-1] {
      list [distance $place [dict get $place_of $flop]] $flop
    }]]
    set best_gain 0.0
    set best {}
    foreach item [lrange $near 0 8] {
      set flop [lindex $item 1]
      set at [lsearch -exact $new_order $flop]
      if {$flop eq $from || $flop eq $to} {
        continue
      }
      set prior [lindex $new_order $at-1]
      set following [lindex $new_order $at+1]
      set gain [expr {[hop_cost $prior $flop] + [hop_cost $flop $following] + [hop_cost $from $to] \
        - [hop_cost $prior $following] - [hop_cost $from $flop] - [hop_cost $flop $to]}]
      if {$gain > $best_gain} {
        set best_gain $gain
        set best $flop
      }
    }
    if {$best ne {}} {
      set new_order [lsearch -all -inline -not -exact $new_order $best]
      set new_order [linsert $new_order [expr {[lsearch -exact $new_order $from] + 1}] $best]
    }
  }
  dict set new_segments $index $new_order
}

# hops within one leaf, and the hops' length in um
proc hop_figures {segments} {
  global leaf_of place_of
  set same 0
  set length 0.0
  foreach {index order} $segments {
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
      if {[dict get $leaf_of $from] eq [dict get $leaf_of $to]} {
        incr same
      }
      set length [expr {$length + [distance [dict get $place_of $from] [dict get $place_of $to]]}]
    }
  }
  return [list $same [expr {round($length)}]]
}

# a net left without loads, and the buffers behind it that fed only it
proc remove_unloaded {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# re-stitch each changed hop from the predecessor's own output; buffers that served only the old hop go
set moved 0
set removed 0
foreach {index order} $new_segments {
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[dict get $previous_of $to] eq $from} {
      continue
    }
    set pin [$to findITerm SI]
    set old_net [$pin getNet]
    $pin disconnect
    incr removed [remove_unloaded $old_net]
    $pin connect [output_net $from QN]
    incr moved
  }
}

# the same flops on every segment, still ending at its scan_out gate
foreach {index order} $new_segments {
  set gate [$block findInst "scan_out_gate_$index"]
  set flop [scan_driver [[$gate findITerm A] getNet]]
  set traced {}
  while {$flop ne "NULL" && [string match SDFH* [[$flop getMaster] getName]]} {
    lappend traced $flop
    set flop [scan_driver [[$flop findITerm SI] getNet]]
  }
  if {[lreverse $traced] ne $order} {
    error "scan order: segment $index traces [llength $traced] flops after re-stitching, not its [llength $order]"
  }
  set old_order [dict get $segments $index]
  if {[llength $order] != [llength $old_order] || [lindex $order 0] ne [lindex $old_order 0] \
    || [lindex $order end] ne [lindex $old_order end]} {
    error "scan order: segment $index changed its length or its ends"
  }
}
if {[lsort [concat {*}[dict values $new_segments]]] ne [lsort [lmap flop $top_flops {lindex $flop 2}]]} {
  error "scan order: the segments no longer hold every top flop once"
}

lassign [hop_figures $segments] same_before length_before
lassign [hop_figures $new_segments] same_after length_after
puts "scan order: [llength $top_flops] top flops in [dict size $new_segments] segments, hops within one clock leaf\
  $same_before before and $same_after after, hop length $length_before um before and $length_after um after,\
  $moved SI pins moved, $removed buffers removed"
