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
set die_target {810 270}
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

puts "floorplan check: $failures of $checks failed"
exit [expr {$failures > 0}]
