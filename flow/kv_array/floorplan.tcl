source flow/kv_array/setup.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_kit_dont_use

# outline: two rows of four engines on either side of a horizontal spine, sized from the engine's abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set engine_master [[ord::get_db] findMaster kv_engine]
set engine_width [expr {double([$engine_master getWidth]) / $dbu}]
set engine_height [expr {double([$engine_master getHeight]) / $dbu}]

# engine corners on a step of whole sites (0.054 um) and M5 tracks (0.048 um), so that the engines' pins stay on
# track; the channels come out at the least width over 9.9 um that keeps the step
set step 0.432
set column_pitch [expr {$step * ceil(($engine_width + 9.9) / $step)}]
set channel [expr {$column_pitch - $engine_width}]
set edge [expr {19 * $step}]
# spine height in rows of 0.27 um; at 300 rows the detailed route left over 200,000 shorts on the horizontal
# layers beside the engines' pins, and 400 rows took the die's share above what it can fill from 14% to 7.5%
set spine_height [expr {400 * 0.27}]
set die_width [expr {3 * $column_pitch + $engine_width + 2 * $edge}]
set die_height [expr {2 * $engine_height + $spine_height}]
set spine_bottom $engine_height
set spine_top [expr {$die_height - $engine_height}]
puts "outline: engine $engine_width x $engine_height um, die $die_width x $die_height um, channels $channel um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# lower row in R0 with its pins facing north to the spine, upper row mirrored so that its pins face south
foreach engine [get_cells -filter "ref_name == kv_engine" *] {
  set name [get_full_name $engine]
  regexp {([0-9]+)$} $name -> index
  set column [expr {$index % 4}]
  set x [expr {$edge + $column * $column_pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x 0] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation MX -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# clock unit, found by its lite gate
set clock_unit [regsub {\.u_gate_lite\.u_icg$} [get_full_name [get_cells *.u_gate_lite.u_icg]] {}]

# scan flops in place of the flops, on the clock unit's scan enable as the engines have it; the clock unit's own
# registers make the shift clocks and stay out of scan
# the scan flop has more pins than the flop, which swapMaster refuses, so each is made anew and takes the old name;
# the swap comes before any grouping of cells, which the new instances would not keep
set scan_enable [$block findNet [get_full_name [get_nets -of_objects [get_pins u_engine_0/scan_en]]]]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $clock_unit.* $name]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} [[$inst getMaster] getName] -> size]} {
    continue
  }
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_L] "${name}_scan"]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "scan: $swapped flops swapped"

# cells that must stay in a box: odb instances, the box's corners in microns
proc keep_cells_in {name insts x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "$name: [llength $insts] cells in [format {%.1f %.1f %.1f %.1f} $x1 $y1 $x2 $y2]"
}

proc insts_of {pattern} {
  set insts {}
  foreach cell [get_cells $pattern] {
    lappend insts [[ord::get_db_block] findInst [get_full_name $cell]]
  }
  return $insts
}

# clock unit at the centre of the spine, so that the phase and lite clocks start equally far from every engine
set centre_x [expr {$die_width / 2}]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]
keep_cells_in clock_unit [insts_of $clock_unit.*] [expr {$centre_x - 15}] [expr {$centre_y - 10}] \
  [expr {$centre_x + 15}] [expr {$centre_y + 10}]

# each row's far bus register stands over its two far engines, whose read pins span 0.60 to 0.94 of the
# die's width; left free, the placer keeps it beside the router's store. The box keeps 12 um from the engines'
# pin rows, since a box against them crowded the wires into the pins
foreach {row low high} [list 0 [expr {$spine_bottom + 12}] [expr {$centre_y - 14}] \
                             1 [expr {$centre_y + 14}] [expr {$spine_top - 12}]] {
  keep_cells_in far_bus_$row [insts_of u_id_router_$row.far_beat*] [expr {0.68 * $die_width}] $low \
    [expr {0.78 * $die_width}] $high
}

# well taps within 30 um; rows keep 1 um from the engines
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1 -halo_width_y 1

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 and M5 and M6 straps in the spine and channels; M7, M8 and M9 over the whole die
# M6 straps are half as dense as in the engine, since the spine's M6 tracks carry the buses
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# the M5 pairs keep 2 um from the west and east edges, since a pair over the M4 pin stubs left their vias no room
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
# ARRAY_GRID = pin_pitch is the second supply grid tried for the functional drop, not the default
set pin_pitch_grid [expr {[info exists ::env(ARRAY_GRID)] && $::env(ARRAY_GRID) eq "pin_pitch"}]
if {$pin_pitch_grid} {
  # pairs halfway between spine rows of pairs, so that no spine row lies more than 5.4 um from M6
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 \
    -offset [expr {fmod($spine_bottom + 5.4 - 0.336, 10.8)}]
} else {
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
}

# M7 pairs at an eighteenth of the column pitch, so that every engine column meets the same pattern; over each
# column's centre a band of pairs at the least spacing takes their place. The drop analysis feeds an engine's current
# in at the centre of every M6 supply pin of the engine, and the thin pin costs 1.3 ohm/um up to the nearest V6 array,
# so the band brings a strap of either net within 0.31 um of that point and more straps of both within a few um.
# A strap within one space of another strap is dropped by the grid generator without a message, so the regular pairs
# keep clear of the band, and every strap is looked for once the grid is built.
set engine_centres {}
for {set column 0} {$column < 4} {incr column} {
  lappend engine_centres [expr {$edge + $column * $column_pitch + $engine_width / 2}]
}
set band_pairs 16
set band_half [expr {0.616 * $band_pairs - 0.036}]
set regular_pitch [expr {$column_pitch / 18}]
set expected {}
for {set x [expr {fmod([lindex $engine_centres 0] + $regular_pitch / 2, $regular_pitch)}]} {$x < $die_width - 1} \
    {set x [expr {$x + $regular_pitch}]} {
  set clear 1
  foreach centre $engine_centres {
    if {abs($x - $centre) < $band_half + 0.84} {
      set clear 0
    }
  }
  if {$clear} {
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.448 -pitch $die_width -offset [expr {$x - 0.496}] \
      -number_of_straps 1 -starts_with GROUND
    lappend expected VSS [expr {$x - 0.496}] VDD [expr {$x + 0.496}]
  }
}
# a pair 1.5 um inside the west and east edges, where the strips beside the outer engines lay 11 um from M7
if {$pin_pitch_grid} {
  foreach x [list 1.5 [expr {$die_width - 1.5}]] {
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.448 -pitch $die_width -offset [expr {$x - 0.496}] \
      -number_of_straps 1 -starts_with GROUND
    lappend expected VSS [expr {$x - 0.496}] VDD [expr {$x + 0.496}]
  }
}
foreach centre $engine_centres {
  set band_start [expr {$centre - 0.616 * $band_pairs + 0.308}]
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.072 -pitch 1.232 \
    -offset $band_start -number_of_straps $band_pairs -starts_with POWER
  for {set pair 0} {$pair < $band_pairs} {incr pair} {
    lappend expected VDD [expr {$band_start + 1.232 * $pair}] VSS [expr {$band_start + 1.232 * $pair + 0.616}]
  }
}

# bumps on a 50 um grid centred on the die; M8 and M9 straps of 2 um, the widest that the rules allow, alternate
# VDD and VSS every 3.125 um, so that each bump centre falls between a strap of either net and its 16 um pad
# covers two and a part of a third strap of its own net
set bump_pitch 50.0
set bump_columns [expr {int(($die_width - 16) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - 16) / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set strap_pitch 6.25
set strap_x0 [expr {fmod($bump_x0 - $strap_pitch / 4, $strap_pitch)}]
set strap_y0 [expr {fmod($bump_y0 - $strap_pitch / 4, $strap_pitch)}]
if {!$pin_pitch_grid} {
  add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch $strap_pitch -offset $strap_y0 -starts_with POWER
}
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch $strap_pitch -offset $strap_x0 -starts_with POWER
if {$pin_pitch_grid} {
  # M8 at the pitch of the engine's supply pin pairs, VDD and VSS alternating, each pair midway between a strap of
  # either net; 1.7 um straps at the 1.0 um that the deck asks between long M8 wires
  set pin_rows {}
  foreach net_name {VDD VSS} {
    set rows {}
    foreach mpin [[$engine_master findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend rows [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        }
      }
    }
    dict set pin_rows $net_name [lrange [lsort -real -decreasing $rows] 0 1]
  }
  lassign [dict get $pin_rows VDD] vdd_row next_row
  set pair_pitch [expr {$vdd_row - $next_row}]
  set vss_row [lindex [dict get $pin_rows VSS] 0]
  set pair_middle [expr {($vdd_row + $vss_row) / 2}]
  set vdd_side [expr {$vdd_row > $vss_row ? 1 : -1}]
  set m8_offset [expr {fmod($pair_middle + $vdd_side * $pair_pitch / 4 + $pair_pitch, $pair_pitch)}]
  add_pdn_stripe -grid top -layer M8 -width 1.7 -spacing 1.0 -pitch $pair_pitch -offset $m8_offset -starts_with POWER
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# vias of the default pitch break the cut spacing between M6 and M7 and the wire rules between M8 and M9
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# the engines' M6 strap pins join the M7 straps that cross them; the halo keeps the spine's M6 strap ends 0.3 um
# from each engine, since one that stopped 48 nm short of an engine broke the M6 spacing to its obstruction
define_pdn_grid -name engine -voltage_domains CORE -macro -cells kv_engine -halo 0.3
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
pdngen

# every M7 strap asked for, found by its centre line; the grid generator adds more in the channels
set m7 [[ord::get_db_tech] findLayer M7]
foreach net_name {VDD VSS} {
  set drawn($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend drawn($net_name) [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
foreach {net_name x} $expected {
  if {[lsearch -exact -integer $drawn($net_name) [expr {round($x * $dbu)}]] < 0} {
    error "the $net_name M7 strap at x $x um is missing"
  }
}
puts "M7: [expr {[llength $expected] / 2}] straps, $band_pairs pairs over each engine column's centre"

# each bump is a pin on every M9 strap of its net under its 16 um pad, clipped to the pad; VDD and VSS alternate,
# and the pins replace those that the grid leaves where its straps meet the die's edge
foreach net_name {VDD VSS} {
  set term [$block findBTerm $net_name]
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
set m9 [[ord::get_db_tech] findLayer M9]
set pad [expr {round(8 * $dbu)}]
set bumps 0
set bump_pins 0
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set net [$block findNet $net_name]
    set x [expr {round(($bump_x0 + $bump_pitch * $column) * $dbu)}]
    set y [expr {round(($bump_y0 + $bump_pitch * $row) * $dbu)}]
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
      set term [odb::dbBTerm_create $net $net_name]
      $term setSigType [$net getSigType]
      $term setIoType INOUT
      $term setSpecial
    }
    set pins 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} {
          continue
        }
        set x1 [expr {max([$box xMin], $x - $pad)}]
        set x2 [expr {min([$box xMax], $x + $pad)}]
        set y1 [expr {max([$box yMin], $y - $pad)}]
        set y2 [expr {min([$box yMax], $y + $pad)}]
        if {$x2 - $x1 < [$box getWidth] / 2 || $y2 <= $y1} {
          continue
        }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $m9 $x1 $y1 $x2 $y2
        $pin setPlacementStatus FIRM
        incr pins
      }
    }
    if {$pins < 2} {
      error "bump at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) stands over $pins $net_name straps"
    }
    incr bumps
    incr bump_pins $pins
  }
}
puts "bumps: $bumps bumps, $bump_pins strap pins"

# pins on the west and east edges, after the grid so that they keep off its M6 straps
# every pin stands in the spine's stretch of its edge: pins beside an engine, in the band that it leaves free on M6,
# sent 243 wires a row through the 8 um strip between the engine and the edge, which overflowed its vertical tracks
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# pin groups: each row's own ports from its side of the spine, the shared ones in the middle
set lower_west {}
set upper_west {}
set lower_east {}
set upper_east {}
set chain_count [llength [get_pins u_engine_0/scan_in*]]
for {set engine 0} {$engine < 8} {incr engine} {
  set chains {}
  for {set bit [expr {$chain_count * $engine}]} {$bit < $chain_count * ($engine + 1)} {incr bit} {
    lappend chains "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set lane [list "tx_lane_valid\[$engine\]" "tx_lane_last\[$engine\]"]
  for {set bit [expr {128 * $engine}]} {$bit < 128 * $engine + 128} {incr bit} {
    lappend lane "tx_data\[$bit\]"
  }
  for {set bit [expr {44 * $engine}]} {$bit < 44 * $engine + 44} {incr bit} {
    lappend lane "tx_lane_addr\[$bit\]"
  }
  if {$engine < 4} {
    lappend lower_west {*}$chains
    lappend lower_east {*}$lane
  } else {
    lappend upper_west {*}$chains
    lappend upper_east {*}$lane
  }
}
# scan ports outermost, since they are timed only against the shift period; the request channel, whose ready input
# reaches the arbiter's queue, stays nearest the middle
foreach row {0 1} {
  set read_port [concat [lsort -dictionary [port_names axi${row}_r*]] [lsort -dictionary [port_names axi${row}_ar*]]]
  lappend [expr {$row ? "upper_west" : "lower_west"}] {*}$read_port
}
set spine_west [port_names {clk rst_n lite_rst_n test_mode scan_en desc_* cpl_* csr_*}]
set spine_east [port_names {tx_valid tx_ready}]

# slots on every second track, kept 0.5 um inside the spine
proc track_slots {layer low high} {
  set track_grid [[ord::get_db_block] findTrackGrid $layer]
  set slots {}
  set count 0
  foreach y [$track_grid getGridY] {
    set y [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$y < $low + 0.5 || $y > $high - 0.5} {
      continue
    }
    if {[incr count] % 2} {
      lappend slots [list $y [$layer getName]]
    }
  }
  return $slots
}

# pins of one edge: the lower row's group from the bottom, the upper row's from the top, the middle group between
proc place_edge_pins {x lower middle upper} {
  global spine_bottom spine_top straps
  set m4 [[ord::get_db_tech] findLayer M4]
  set m6 [[ord::get_db_tech] findLayer M6]
  set spine [lsort -real -index 0 [concat [track_slots $m4 $spine_bottom $spine_top] [track_slots $m6 $spine_bottom $spine_top]]]

  set free {}
  foreach slot $spine {
    lassign $slot y layer
    set clear 1
    if {$layer eq "M6"} {
      foreach strap $straps {
        if {$y > [lindex $strap 0] && $y < [lindex $strap 1]} {
          set clear 0
        }
      }
    }
    if {$clear} {
      lappend free $slot
    }
  }
  set spine $free

  set spare [expr {[llength $spine] - [llength $lower] - [llength $upper] - [llength $middle]}]
  if {$spare < 0} {
    error "[llength $spine] spine slots at x $x are too few by [expr {-$spare}]"
  }
  set middle_first [expr {[llength $lower] + $spare / 2}]
  set slots [lrange $spine 0 [llength $lower]-1]
  lappend slots {*}[lrange $spine $middle_first [expr {$middle_first + [llength $middle] - 1}]]
  lappend slots {*}[lreverse [lrange $spine end-[expr {[llength $upper] - 1}] end]]
  # each pin a 0.5 um stub on its track, drawn in the database, since one place_pin a port takes minutes here
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set edge [expr {round($x * $dbu)}]
  set inward [expr {$edge == 0 ? round(0.5 * $dbu) : $edge - round(0.5 * $dbu)}]
  foreach name [concat $lower $middle $upper] slot $slots {
    lassign $slot y layer_name
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set centre [expr {round($y * $dbu)}]
    set half [expr {[$layer getWidth] / 2}]
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $pin $layer [expr {min($edge, $inward)}] [expr {$centre - $half}] \
      [expr {max($edge, $inward)}] [expr {$centre + $half}]
    $pin setPlacementStatus FIRM
  }
  return $spare
}

# M6 straps of the grid, which the M6 slots keep clear of
set m6 [[ord::get_db_tech] findLayer M6]
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6} {
        lappend straps [list [expr {double([$box yMin]) / $dbu - 0.1}] [expr {double([$box yMax]) / $dbu + 0.1}]]
      }
    }
  }
}

puts "west pins: [place_edge_pins 0 $lower_west $spine_west $upper_west] spine slots spare"
puts "east pins: [place_edge_pins $die_width $lower_east $spine_east $upper_east] spine slots spare"

# port slices beside their pins: each box spans its pins' stretch of the edge, 2 um more at either end, and
# reaches the given depth into the spine, so that the ready inputs and the outputs see only short wires
proc pin_span {patterns} {
  set block [ord::get_db_block]
  set low 1e9
  set high -1e9
  foreach name [port_names $patterns] {
    foreach pin [[$block findBTerm $name] getBPins] {
      foreach box [$pin getBoxes] {
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double($low) / $dbu - 2}] [expr {double($high) / $dbu + 2}]]
}

# a slice's registers keep their names through synthesis but its gates do not: the gates that drive only the
# slice's cells, two levels back from its registers, go into its box too
proc slice_cells {pattern} {
  set cells [insts_of $pattern]
  foreach inst $cells {
    set member([$inst getName]) 1
  }
  for {set level 0} {$level < 2} {incr level} {
    set drivers {}
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach source [$net getITerms] {
          if {[$source isOutputSignal]} {
            lappend drivers [$source getInst]
          }
        }
      }
    }
    foreach driver [lsort -unique $drivers] {
      set master [$driver getMaster]
      if {[info exists member([$driver getName])] || [$master isBlock] || [$master isSequential]} {
        continue
      }
      set inside 1
      foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && ![info exists member([[$load getInst] getName])]} {
            set inside 0
          }
        }
      }
      if {$inside} {
        set member([$driver getName]) 1
        lappend cells $driver
      }
    }
  }
  return $cells
}

foreach {name slice ports} {ar_slice_0 u_ar_slice0 axi0_ar* ar_slice_1 u_ar_slice1 axi1_ar* cpl_slice u_cpl_slice cpl_*} {
  lassign [pin_span $ports] low high
  keep_cells_in $name [slice_cells $slice.*] 1 [expr {max($low, $spine_bottom + 1)}] 16 [expr {min($high, $spine_top - 1)}]
}

# Each return router's edge register takes the read data beside its pins; left free, the placer spread it along
# the row, up to 270 um from the pins. Its box stops at the address slice's box, which shares the edge. The valid
# flop stays free, since it drives the slots' gate enables along the row.
foreach {row outer} [list 0 [expr {$spine_bottom + 1}] 1 [expr {$spine_top - 1}]] {
  lassign [pin_span [list axi${row}_r*]] low high
  lassign [pin_span [list axi${row}_ar*]] slice_low slice_high
  if {$row == 0} {
    set low [expr {max($low, $outer)}]
    set high [expr {min($high, $slice_low)}]
  } else {
    set low [expr {max($low, $slice_high)}]
    set high [expr {min($high, $outer)}]
  }
  keep_cells_in edge_$row [insts_of "u_id_router_$row.edge_beat* u_id_router_$row.u_gate_edge.*"] 1 $low 24 $high
}

save_stage 2_floorplan
