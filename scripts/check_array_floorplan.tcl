set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(ENGINE_VIEWS)/kv_engine.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set checks 0
set failures 0

proc check {ok message} {
  incr ::checks
  if {!$ok} {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# targets of the floorplan
set die_target {822 302}
set die_tolerance 0.05
set channel_limit 12.0
set signal_top M7
set supply_top M9

# outline
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
foreach size [list $die_width $die_height] target $die_target name {width height} {
  check [expr {abs($size - $target) <= $die_tolerance * $target}] "die $name $size um within 5% of $target um"
}

# engines: two rows of four, west to east by index, the lower row in R0 and the upper row mirrored
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kv_engine"} {
    lappend engines [$inst getName] $inst
  }
}
check [expr {[dict size $engines] == 8}] "[dict size $engines] engines placed"
for {set index 0} {$index < 8} {incr index} {
  if {![dict exists $engines u_engine_$index]} {
    check 0 "u_engine_$index is missing"
    continue
  }
  set inst [dict get $engines u_engine_$index]
  set box [$inst getBBox]
  set lower [expr {$index < 4}]
  set orient [$inst getOrient]
  check [expr {$orient eq ($lower ? "R0" : "MX")}] "u_engine_$index in $orient"
  if {$lower} {
    check [expr {[$box yMin] == [$die yMin]}] "u_engine_$index on the south edge"
  } else {
    check [expr {[$box yMax] == [$die yMax]}] "u_engine_$index on the north edge"
  }
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "u_engine_$index fixed ([$inst getPlacementStatus])"

  # every signal pin on the spine-facing edge
  set facing [expr {$lower ? [$box yMax] : [$box yMin]}]
  set off 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {abs(($lower ? [$pin yMax] : [$pin yMin]) - $facing) > 0} {
      incr off
    }
  }
  check [expr {$off == 0}] "u_engine_$index has its signal pins on the spine-facing edge ($off off it)"

  # channel to the next engine of the row
  if {$index % 4 != 3 && [dict exists $engines u_engine_[expr {$index + 1}]]} {
    set next [[dict get $engines u_engine_[expr {$index + 1}]] getBBox]
    set channel [microns [expr {[$next xMin] - [$box xMax]}]]
    check [expr {$channel > 0 && $channel < $channel_limit}] "channel east of u_engine_$index is $channel um"
  }
}

# no cell of the top over an engine
set boxes {}
dict for {name inst} $engines {
  lappend boxes [$inst getBBox]
}
set over 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  foreach box $boxes {
    if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      incr over
    }
  }
}
check [expr {$over == 0}] "$over cells of the top over an engine"

# pins: transmit on the east edge, all other signals on the west edge, none above the top signal layer
set signal_limit [[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel]
set supply_limit [[[ord::get_db_tech] findLayer $supply_top] getRoutingLevel]
set wrong_side {}
set too_high {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set signal [expr {[$term getSigType] ni {POWER GROUND}}]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > ($signal ? $signal_limit : $supply_limit)} {
        lappend too_high $name
      }
      if {!$signal} {
        continue
      }
      set east [string match tx_* $name]
      if {$east ? [$box xMax] != [$die xMax] : [$box xMin] != [$die xMin]} {
        lappend wrong_side $name
      }
    }
  }
}
check [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
check [expr {[llength $too_high] == 0}] "[llength $too_high] pins above $signal_top or $supply_top [lrange $too_high 0 4]"

# port slices on the west edge: every register of a slice stands within reach of its pins
set slice_reach 45.0
foreach {slice edge} {u_ar_slice0 west u_ar_slice1 west u_cpl_slice west} {
  set registers 0
  set far 0
  foreach inst [$block getInsts] {
    if {![string match $slice.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    incr registers
    set x [microns [lindex [$inst getLocation] 0]]
    set distance [expr {$edge eq "west" ? $x : $die_width - $x}]
    if {$distance > $slice_reach} {
      incr far
    }
  }
  check [expr {$registers > 0 && $far == 0}] "$slice: $far of $registers registers over $slice_reach um from the $edge edge"
}

# signal wires, where routed, stay at or below the top signal layer
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $signal_limit} {
      incr high_wires
    }
  }
}
check [expr {$high_wires == 0}] "$high_wires signal wire shapes above $signal_top"

# the flow's own layer settings
set setup [read [open flow/kv_array/setup.tcl]]
check [regexp "set signal_layers M\[0-9\]-$signal_top\n" $setup] "the flow routes signals up to $signal_top"

# scan chains, traced back from each scan_out and on through the engine's own chains in its DEF
set chain_limit 1000
set chain_balance 0.05
set chains_per_engine 20
set top_phase 0

# each engine chain's flop count, by its scan_in index; -1 where the trace breaks
proc engine_chain_lengths {def_file} {
  set text [read [open $def_file]]
  set masters {}
  set components [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
  foreach {-> name master} [regexp -all -inline -line {^\s*- (\S+) (\S+)} $components] {
    dict set masters $name $master
  }
  set pin_net {}
  set driver {}
  set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
  foreach statement [split $nets ";"] {
    if {![regexp {^\s*- (\S+)(.*)$} $statement -> net body]} {
      continue
    }
    set body [lindex [split $body +] 0]
    foreach {-> inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $body] {
      dict set pin_net "$inst $pin" $net
      if {$inst eq "PIN" ? [string match scan_in* $pin] : $pin in {Q QN Y}} {
        dict set driver $net [list $inst $pin]
      }
    }
  }
  set lengths {}
  for {set chain 0} {[dict exists $pin_net "PIN scan_out\[$chain\]"]} {incr chain} {
    set net [dict get $pin_net "PIN scan_out\[$chain\]"]
    set length 0
    while {1} {
      if {![dict exists $driver $net]} {
        set length -1
        break
      }
      lassign [dict get $driver $net] inst pin
      if {$inst eq "PIN"} {
        if {$pin ne "scan_in\[$chain\]"} {
          set length -1
        }
        break
      }
      set master [dict get $masters $inst]
      if {[string match SDFH* $master]} {
        incr length
        set input SI
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set input A
      } else {
        set length -1
        break
      }
      set net [dict get $pin_net "$inst $input"]
    }
    lappend lengths $length
  }
  return $lengths
}

# phase of a clock net: back through buffers and clock gates to a phase gate of the clock unit
proc clock_phase {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    if {[regexp {\.u_gate_ph([0-9])\.u_icg$} [$inst getName] -> phase]} {
      return $phase
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return -1
    }
  }
  return -1
}

# the chain element that drives a net, through buffers and the gate before scan_out: an engine pin, a latch,
# a scan flop or the scan input port
proc chain_driver {net {through_gate 1}} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "kv_engine"} {
      return [list engine $inst [[$driver getMTerm] getName]]
    } elseif {[string match DLL* $master]} {
      return [list latch $inst]
    } elseif {[string match SDFH* $master]} {
      return [list flop $inst]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$through_gate && [$inst findITerm Y] ne "NULL"} {
      # the output gate: the one input that comes from the chain, the other being the scan enable
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set from [chain_driver [$iterm getNet] 0]
          if {[llength $from]} {
            lappend inputs $from
          }
        }
      }
      return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : {}}]
    } else {
      return {}
    }
  }
  return {}
}

set engine_def [expr {[info exists ::env(CHECK_ENGINE_DEF)] ? $::env(CHECK_ENGINE_DEF) : ""}]
if {![file readable $engine_def]} {
  check 0 "the engine's DEF '$engine_def' (CHECK_ENGINE_DEF) can't be read, so no chain is checked"
} else {
  set engine_lengths [engine_chain_lengths $engine_def]
  check [expr {[llength $engine_lengths] == $chains_per_engine && -1 ni $engine_lengths}] \
    "engine chains traced in $engine_def: $engine_lengths"

  set on_chain {}
  set lengths {}
  set latches 0
  set synchronizer_ends {}
  set chain 0
  for {set chain 0} {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {incr chain} {
    set engine_index [expr {$chain / $chains_per_engine}]
    set engine_chain [expr {$chain % $chains_per_engine}]

    # back from scan_out; the elements are collected from the last to the first
    set elements {}
    set net [$port getNet]
    set segment 0
    set fault ""
    while {$fault eq ""} {
      set element [chain_driver $net]
      lassign $element kind inst
      if {$kind eq "flop"} {
        if {[dict exists $on_chain [$inst getName]]} {
          set fault "[$inst getName] is on two chains"
        }
        dict set on_chain [$inst getName] $chain
        lappend elements [list flop [clock_phase [[$inst findITerm CLK] getNet]] [$inst getName]]
        incr segment
        set net [[$inst findITerm SI] getNet]
      } elseif {$kind eq "latch"} {
        lappend elements [list latch [clock_phase [[$inst findITerm CLK] getNet]] [$inst getName]]
        incr latches
        set net [[$inst findITerm D] getNet]
      } elseif {$kind eq "engine"} {
        set pin [lindex $element 2]
        if {[$inst getName] ne "u_engine_$engine_index" || $pin ne "scan_out\[$engine_chain\]"} {
          set fault "it leaves [$inst getName] at $pin"
          break
        }
        lappend elements [list engine [clock_phase [[$inst findITerm clk] getNet]] [$inst getName]]
        set net [[$inst findITerm "scan_in\[$engine_chain\]"] getNet]
        if {[chain_driver $net] ne [list port "scan_in\[$chain\]"]} {
          set fault "u_engine_$engine_index scan_in\[$engine_chain\] is not driven from scan_in\[$chain\]"
        }
        break
      } else {
        set fault "the trace ends at '$element'"
      }
    }
    if {$fault ne ""} {
      check 0 "chain $chain: $fault"
      continue
    }

    # forward order: a latch exactly where the phase changes, on the launching phase, and no step to a later phase
    set elements [lreverse $elements]
    for {set i 1} {$i < [llength $elements]} {incr i} {
      lassign [lindex $elements [expr {$i - 1}]] previous_kind previous_phase previous_name
      lassign [lindex $elements $i] kind phase name
      if {$kind eq "latch"} {
        set next_phase [lindex $elements [expr {$i + 1}] 1]
        if {$phase != $previous_phase || $next_phase == $phase} {
          set fault "latch $name on phase $phase between phases $previous_phase and $next_phase"
        }
      } elseif {$phase != $previous_phase && $previous_kind ne "latch"} {
        set fault "no lockup latch between $previous_name (phase $previous_phase) and $name (phase $phase)"
      }
      if {$phase > $previous_phase || $phase < 0} {
        set fault "$name on phase $phase follows phase $previous_phase"
      }
      if {$kind eq "flop" && $phase != $top_phase} {
        set fault "top flop $name on phase $phase"
      }
    }
    if {[string match *.stage1* [lindex $elements end 2]]} {
      lappend synchronizer_ends $chain
    }
    if {$fault ne ""} {
      check 0 "chain $chain: $fault"
      continue
    }
    lappend lengths [expr {[lindex $engine_lengths $engine_chain] + $segment}]
  }

  # every scan flop of the top on one chain; only the clock unit keeps plain flops
  set scan_flops 0
  set latch_cells 0
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr scan_flops
    } elseif {[string match DLL* $master]} {
      incr latch_cells
    } elseif {[regexp {^(DFF|DHL)} $master] && ![string match u_clock_unit.* [$inst getName]]} {
      lappend plain_flops [$inst getName]
    }
  }
  set ports [llength [lsearch -all [lmap term [$block getBTerms] {$term getName}] {scan_in*}]]
  check [expr {$chain == $ports && [llength $lengths] == $ports}] "[llength $lengths] of $chain chains traced, $ports scan inputs"
  check [expr {[dict size $on_chain] == $scan_flops}] "[dict size $on_chain] of the top's $scan_flops scan flops on chains"
  check [expr {$latches == $latch_cells}] "$latches lockup latches on chains, $latch_cells in the layout"
  check [expr {[llength $plain_flops] == 0}] "[llength $plain_flops] flops outside the clock unit off scan [lrange $plain_flops 0 4]"
  check [expr {[llength $synchronizer_ends] == 0}] "chains ending on a synchronizer's first stage: $synchronizer_ends"
  if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    check [expr {$longest <= $chain_limit}] "the longest chain holds $longest flops, at most $chain_limit"
    check [expr {$longest - $shortest <= $chain_balance * $longest}] "chains of $shortest to $longest flops, within 5%"
    puts "scan: [llength $lengths] chains of $shortest to $longest flops, $latches lockup latches,\
      engine chains of [tcl::mathfunc::min {*}$engine_lengths] to [tcl::mathfunc::max {*}$engine_lengths]"
  }
}

puts "floorplan check: $failures of $checks failed"
exit [expr {$failures > 0}]
