source flow/kv_engine/setup.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_kit_dont_use

# outline as frozen with the RTL: 2:1 at 60% of the cells and SRAMs synthesized then (18,801 um2). Later RTL
# repairs fill the same outline, so that the top's floorplan, pins and grid stay as they are
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set margin 1.08
set core_width 191.808
set core_height 94.77
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > 0.615} {
  error "the synthesized cells fill [format %.1f [expr {100 * $utilization}]]% of the frozen core, over 61.5%"
}
puts "outline: cells $cell_area um2, SRAMs $macro_area um2, die $die_width x $die_height um, [format %.1f [expr {100 * $utilization}]]% filled"
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# SRAM row along the south edge, in pairs that face each other across a channel
# of logic: the page-table pair at the west end under the front interfaces, the
# staging pairs at the east end under the return and transmit interfaces
set sram_width 16.72
set channel 16.2
set pair_gap 16.2
set sram_y 2.16
set end_gap 1.08
set page_table {}
set staging {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[string match $page_table_pattern [$inst getName]]} {
      lappend page_table [$inst getName]
    } elseif {[string match $staging_pattern [$inst getName]]} {
      lappend staging [$inst getName]
    }
  }
}
set page_table [lsort $page_table]
set staging [lsort $staging]
set west_edge [expr {$margin + $end_gap}]
set east_edge [expr {$die_width - $margin - $end_gap}]
set staging_west [expr {$east_edge - 4 * $sram_width - 2 * $channel - $pair_gap}]
set positions [list \
  [lindex $page_table 0] $west_edge MY \
  [lindex $page_table 1] [expr {$west_edge + $sram_width + $channel}] R0 \
  [lindex $staging 0] $staging_west MY \
  [lindex $staging 1] [expr {$staging_west + $sram_width + $channel}] R0 \
  [lindex $staging 2] [expr {$staging_west + 2 * $sram_width + $channel + $pair_gap}] MY \
  [lindex $staging 3] [expr {$staging_west + 3 * $sram_width + 2 * $channel + $pair_gap}] R0]
foreach {sram x orientation} $positions {
  place_macro -macro_name $sram -location [list $x $sram_y] -orientation $orientation
}

# a third of the M6 tracks over the SRAM row belongs to the top: no signal or strap of the engine
set band_bottom 10.0
set band_height [expr {round($die_height / 3.0)}]
set band_top [expr {$band_bottom + $band_height}]
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbObstruction_create $block $m6 0 [expr {round($band_bottom * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($band_top * $dbu)}]

# pins on the north edge on M5, ordered by interface from west to east
set pin_pitch 0.144
set pins {}
foreach pattern $pin_order {
  set group {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      lappend group [list $bus $bit $name]
    } else {
      lappend group [list $name 0 $name]
    }
  }
  foreach entry [lsort -integer -index 1 [lsort -index 0 $group]] {
    if {[lindex $entry 2] ni $pins} {
      lappend pins [lindex $entry 2]
    }
  }
}
set pin_x [expr {($die_width - $pin_pitch * ([llength $pins] - 1)) / 2.0}]
foreach pin $pins {
  place_pin -pin_name $pin -layer M5 -location [list $pin_x $die_height] -force_to_die_boundary
  set pin_x [expr {$pin_x + $pin_pitch}]
}

# well taps within 30 um, rows cut 2 um clear of the SRAMs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, M5 and M6 straps; supply pins on the M6 straps
# the band keeps no M6 strap, so a wide M6 pair runs along the south edge beyond it
# and M5 over the SRAMs is doubled, feeding the SRAMs under the band from both sides
# the logic between the SRAMs under the band is fed by M5 alone over up to 20 um, which
# dropped 2.6% with 0.12 um straps every 5.4 um, so they are 0.312 um wide every 2.7 um
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.072 -pitch 2.7 -offset 0.3
# the top's drop analysis feeds the engine's current in at the middle of each M6 supply pin, so the pins stand
# every 2.7 um rather than 5.4 and 0.416 um wide, which halves the current of each feed point and the pin's
# resistance up to the top's vias
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 2.7 -offset [expr {$band_top + 0.5 - $margin}]
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.352 -pitch 20.0 -offset 0.5 -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo 0
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.675
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# scan flops in place of the flops
puts "scan: [swap_scan_flops scan_en] flops swapped"

save_stage 2_floorplan
