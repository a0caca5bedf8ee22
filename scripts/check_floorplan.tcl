# usage: CHECK_DEF=placed.def CHECK_SYNTH=results.txt openroad -no_init -exit scripts/check_floorplan.tcl
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

proc um {value} {
  return [format %.2f [expr {$value / $::dbu}]]
}

# outline: 2:1, sized for 60% of the synthesized cells and SRAMs
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
check {abs($width / $height - 2.0) < 0.02} "outline $width x $height um is 2:1"
set synthesized [exec awk {/^area/ {print $2}} $::env(CHECK_SYNTH)]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set start [expr {100.0 * $synthesized / $core_area}]
check {abs($start - 60.0) < 1.5} "starting utilization [format %.1f $start]% is 60%"

set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
set placed [expr {100.0 * $cell_area / $core_area}]
check {$placed < 75.0} "placed cells and taps fill [format %.1f $placed]% of the core"

# SRAMs: six in a row along the south edge, each pair facing across a channel of logic
check {[llength $macros] == 6} "[llength $macros] SRAMs"
set row {}
foreach inst $macros {
  set box [$inst getBBox]
  check {[$box yMin] - [$core yMin] < 2.0 * $dbu} "[$inst getName] stands on the south edge at y [um [$box yMin]]"
  lappend row [list [$box xMin] [$box xMax] [$inst getOrient] [$inst getName]]
}
set row [lsort -integer -index 0 $row]
foreach {west east} $row {
  lassign $west west_min west_max west_orient west_name
  lassign $east east_min east_max east_orient east_name
  check {$west_orient eq "MY" && $east_orient eq "R0"} "$west_name ($west_orient) and $east_name ($east_orient) turn their pins to each other"
  set channel [expr {($east_min - $west_max) / $dbu}]
  check {$channel >= 14.0} "their channel is $channel um, wide enough for tapped rows"
}
check {[string match *ptc* [lindex $row 0 3]] && [string match *ptc* [lindex $row 1 3]]} "the page-table pair is at the west end"

# keep-out: no cell within 2 um of an SRAM
set halo [expr {round(2.0 * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
check {$intruders == 0} "$intruders cells within 2 um of an SRAM"

# the M6 band: a third of the height over the SRAM row, with no strap or wire of the engine
set m6 [$tech findLayer M6]
set band {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    set band [list [$box yMin] [$box yMax]]
  }
}
check {[llength $band] == 2} "an M6 routing blockage marks the band"
lassign $band band_bottom band_top
set band_height [expr {($band_top - $band_bottom) / $dbu}]
check {abs($band_height - $height / 3.0) < 1.0} "the band is $band_height um high, a third of the engine"
set sram_box [[lindex $macros 0] getBBox]
check {$band_bottom >= [$sram_box yMin] && $band_top <= [$sram_box yMax]} "the band lies over the SRAM row"
set in_band 0
set outboard {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m6} {
        continue
      }
      if {[$box yMax] > $band_bottom && [$box yMin] < $band_top} {
        incr in_band
      }
      if {[$box yMax] <= $band_bottom} {
        lappend outboard [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::getWireShapes $wire] {
      if {[$shape getTechLayer] eq $m6 && [$shape yMax] > $band_bottom && [$shape yMin] < $band_top} {
        incr in_band
      }
    }
  }
}
check {$in_band == 0} "$in_band M6 shapes of the engine in the band"
check {"VDD" in $outboard && "VSS" in $outboard} "an M6 strap pair runs beyond the band: [lsort -unique $outboard]"

# M5 straps over the SRAMs at twice the density of those over the logic
proc strap_xs {layer y} {
  set xs {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box yMin] <= $y && [$box yMax] >= $y} {
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  return [lsort -integer -unique $xs]
}
set m5 [$tech findLayer M5]
set over_sram 0
foreach x [strap_xs $m5 [expr {($band_bottom + $band_top) / 2}]] {
  foreach macro $macros {
    set keep [$macro getBBox]
    if {$x > [$keep xMin] && $x < [$keep xMax]} {
      incr over_sram
    }
  }
}
set over_logic [llength [strap_xs $m5 [expr {([$core yMax] + $band_top) / 2}]]]
set sram_width [expr {6 * [[[lindex $macros 0] getBBox] getDX] / $dbu}]
set sram_density [expr {$over_sram / $sram_width}]
set logic_density [expr {$over_logic / ([$core dx] / $dbu)}]
check {$sram_density >= 1.8 * $logic_density} "M5 straps over the SRAMs, [format %.3f $sram_density] a um, against [format %.3f $logic_density] over the logic"

# pins: every port on the north edge on M5, the interfaces in order from west to east
set order {desc_ cpl_ reg_ ar_ clk rst_n test_mode scan_en scan_in scan_out r_ tx_}
set spans {}
set off_edge 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $m5 || [$box yMax] != [$die yMax]} {
        incr off_edge
      }
      set x [$box xMin]
    }
  }
  set name [$bterm getName]
  foreach prefix $order {
    if {[string first $prefix $name] == 0} {
      set group $prefix
      break
    }
  }
  if {![dict exists $spans $group]} {
    dict set spans $group [list $x $x]
  }
  lassign [dict get $spans $group] low high
  dict set spans $group [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
}
check {$off_edge == 0} "$off_edge port shapes off the north edge or off M5"
set in_order 1
set previous -1
foreach prefix $order {
  if {[dict exists $spans $prefix]} {
    lassign [dict get $spans $prefix] low high
    if {$low <= $previous} {
      set in_order 0
    }
    set previous $high
  }
}
check {$in_order} "interfaces follow each other on the edge as $order"

# routing layers: supply pins on M6, no wire above M6, and the flow's own limit
set top_layer 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::getWireShapes $wire] {
      set top_layer [expr {max($top_layer, [[$shape getTechLayer] getRoutingLevel])}]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        set top_layer [expr {max($top_layer, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
check {$top_layer <= 6} "no wire above M$top_layer"
set supply_layers {}
foreach name {VDD VSS} {
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
check {[lsort -unique $supply_layers] eq "M6"} "supply pins on [lsort -unique $supply_layers]"
set flow [read [open flow/kv_engine/floorplan.tcl]]
check {[regexp {set_routing_layers -signal M2-M6 -clock M2-M6} $flow]} "the flow routes signals and clocks on M2 to M6"

# scan chains: from each scan_in through scan inputs to its scan_out; repair may have put
# buffers and pairs of inverters between a flop and the next one's scan input
proc follow {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach load [follow [[$inst findITerm Y] getNet]] {
          lappend loads $load
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}
set lengths {}
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set length 0
  set net [$port getNet]
  set end ""
  while {$net ne "NULL" && $length <= 20000} {
    set loads [follow $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1} {
      incr length
      set net [[[lindex $flops 0 1] findITerm QN] getNet]
    } else {
      set end [lsearch -inline -glob [lmap port $ports { lindex $port 1 }] scan_out*]
      break
    }
  }
  check {$end eq "scan_out\[$chain\]"} "chain $chain runs from scan_in\[$chain\] through $length flops to scan_out\[$chain\]"
  lappend lengths $length
  incr chain
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check {[tcl::mathop::+ {*}$lengths] == $flops} "the chains hold all $flops scan flops"
check {$longest <= 1000} "the longest chain holds $longest flops, at most 1,000"
check {$longest - $shortest <= 0.05 * $longest} "chains from $shortest to $longest flops, balanced within 5%"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
