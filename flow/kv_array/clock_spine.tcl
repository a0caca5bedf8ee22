source flow/kv_array/setup.tcl
load_stage 3_place
# the kit bars the *xp* cells, but the LVT delay cells came back free, and as repeaters they were slow
set_dont_use {HB*xp67_ASAP7_75t_L}

# the tree runs on M5 to M7, far below the platform's clock wire estimate
set_wire_rc -clock -layer M5
source flow/kv_array/clock_trunk.tcl

# spine between the engine rows
set block [ord::get_db_block]
set die_width [microns [[$block getDieArea] dx]]
set die_height [microns [[$block getDieArea] dy]]
set spine_bottom 0
set spine_top $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [instance_center $inst] x y
    set box [$inst getBBox]
    if {$y < $die_height / 2} {
      set spine_bottom [expr {max($spine_bottom, [microns [$box yMax]])}]
    } else {
      set spine_top [expr {min($spine_top, [microns [$box yMin]])}]
    }
  }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set spine_height [expr {$spine_top - $spine_bottom}]

# taps: two for each engine column, one in each half of the spine
set tap_columns 8
set tap_pitch [expr {$die_width / $tap_columns}]
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12_ASAP7_75t_L
set trunk_segment 150
set smallest_gate_group 16
set clock_trunk_cells {}
set gated_nets {}
set local_nets {}

# input wire from the west edge to the clock unit
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
lassign [instance_center [$block findInst u_clock_unit.u_gate_ph0.u_icg]] unit_x unit_y
set clock_loads [loads_of $clock_net]
set unit_net [clock_repeaters clock_input $trunk_buffer [microns [$port_box xMax]] [microns [$port_box yMin]] \
  [expr {$unit_x - 4}] $unit_y 100 $clock_net]
move_pins $clock_loads $unit_net

# engines: each phase gate drives its two engines through a buffer of its own, and the tree below it
# is balanced with the insertion delay of the engine's timing view
foreach phase {0 1 2 3} {
  set gate [$block findInst u_clock_unit.u_gate_ph$phase.u_icg]
  set phase_net [[output_pin $gate] getNet]
  lassign [instance_center $gate] gate_x gate_y
  set engine_pins {}
  set other_pins {}
  foreach iterm [loads_of $phase_net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend engine_pins $iterm
    } else {
      lappend other_pins $iterm
    }
  }
  set engine_net [clock_buffer clock_engine_$phase $trunk_buffer $gate_x $gate_y $phase_net]
  move_pins $engine_pins $engine_net
  lappend local_nets [$engine_net getName]
  set phase_pins($phase) $other_pins
  set phase_source($phase) $phase_net
}

# the scan lockups of the later phases get their trees last, so that the balance of the phase gates
# follows the engines alone
set lockup_nets {}
foreach phase {1 2 3} {
  if {[llength $phase_pins($phase)]} {
    lassign [instance_center [$block findInst u_clock_unit.u_gate_ph$phase.u_icg]] gate_x gate_y
    set lockup_net [odb::dbNet_create $block clock_lockup_$phase]
    $lockup_net setSigType CLOCK
    move_pins $phase_pins($phase) $lockup_net
    lappend lockup_nets [$lockup_net getName]
    set lockup_buffer($phase) [list $gate_x $gate_y $phase_source($phase) $lockup_net]
  }
}

# the top's trunk: from phase 0 to the centre of the spine, then a binary tree of equal branches
# along it to sixteen taps
set root_net [clock_repeaters clock_trunk_root $trunk_buffer $unit_x $unit_y [expr {$die_width / 2}] $spine_middle \
  100 $phase_source(0)]
foreach {tap net} [spine_tree clock_trunk $root_net [expr {$die_width / 2}] $spine_middle $die_width] {
  set tap_net($tap) $net
  lappend local_nets [$net getName]
}

# registers go to the tap of their place; a clock gate is split by tap into copies on the same enables,
# so that no gated branch runs beyond its tap
set lite_gate [$block findInst u_clock_unit.u_gate_lite.u_icg]
foreach iterm $phase_pins(0) {
  set inst [$iterm getInst]
  if {$inst eq $lite_gate} {
    continue
  }
  if {[is_clock_gate $inst]} {
    foreach group [split_clock_gate $inst] {
      lassign $group tap pin net
      move_pins [list $pin] $tap_net($tap)
      lappend gated_nets [$net getName]
    }
  } else {
    lassign [instance_center $inst] x y
    lappend free_pins([tap_of $x $y]) $iterm
  }
}

# the ungated registers of a tap hang from a buffer of their own, so that every branch below a tap starts
# with one cell
foreach tap [array names free_pins] {
  set x 0
  set y 0
  foreach iterm $free_pins($tap) {
    lassign [instance_center [$iterm getInst]] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $free_pins($tap)]}]
    set y [expr {$y + $pin_y / [llength $free_pins($tap)]}]
  }
  set free_net [clock_buffer clock_free_[string map {, _} $tap] $trunk_buffer $x $y $tap_net($tap)]
  move_pins $free_pins($tap) $free_net
  lappend gated_nets [$free_net getName]
}

# the register clock stays on one gate, since clk_lite is defined at its output; it leaves the clock unit's
# box for the middle of its registers
set lite_net [[output_pin $lite_gate] getNet]
set lite_x 0
set lite_y 0
set lite_loads [loads_of $lite_net]
foreach iterm $lite_loads {
  lassign [instance_center [$iterm getInst]] x y
  set lite_x [expr {$lite_x + $x / [llength $lite_loads]}]
  set lite_y [expr {$lite_y + $y / [llength $lite_loads]}]
}
set clock_unit_group [$lite_gate getGroup]
if {$clock_unit_group ne "NULL"} {
  $clock_unit_group removeInst $lite_gate
}
move_cell $lite_gate $lite_x $lite_y
move_pins [list [clock_pin $lite_gate]] $tap_net([tap_of $lite_x $lite_y])
lappend gated_nets [$lite_net getName]

detailed_placement
set_dont_touch $clock_trunk_cells

# trees behind the gates first, then under the taps and to the engines, then the clock unit's own registers,
# each balanced with what stands behind it; no skew on purpose, and LVT buffers alone, as the plan has it
set tree_options {-root_buf BUFx12_ASAP7_75t_L
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 25 -no_timing}
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
clock_tree_synthesis -clk_nets $local_nets {*}$tree_options

# the builder balances the branches below a tap only roughly, and the taps not at all: delay buffers in
# front of the early branches, then in front of the early taps, by the timer's mean arrival at the slow corner
# on global routes; each branch is aimed at the one that leaves a tenth of the registers of its tap later.
# Balanced on placement estimates, the taps drew 20 to 40 ps apart once routed
set_global_routing_layer_adjustment M2-M7 0.15
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 24
set delay_count 0
unset_dont_touch $clock_trunk_cells
clock_parasitics
foreach tap [lsort [array names tap_net]] {
  set branches [branch_arrivals [list $tap_net($tap)]]
  set target [tenth_latest $branches]
  delay_branches $branches $target
  puts [format "clock tap %s: %d branches, latest at %.1f ps" $tap [llength $branches] $target]
}

clock_parasitics
set tap_means {}
foreach tap [lsort [array names tap_net]] {
  lappend tap_means $tap [mean_arrival [tree_sinks $tap_net($tap)] 64]
}
set target [tcl::mathfunc::max {*}[dict values $tap_means]]
set added 0.0
dict for {tap mean} $tap_means {
  set count [expr {round(($target - $mean) / $delay_step)}]
  puts [format "clock tap %s: mean %.1f ps, %d delay buffers" $tap $mean $count]
  if {$count > 0} {
    delay_clock_pin [[[$tap_net($tap) getFirstOutput] getInst] findITerm A] $count clock_delay_[incr delay_count]
  }
  set added [expr {$added + ($target - $mean) / [dict size $tap_means]}]
}

# a last round over every branch of the top, since each tap moved by whole buffers
clock_parasitics
set branches [branch_arrivals [lmap tap [array names tap_net] {set tap_net($tap)}]]
set target [tenth_latest $branches]
set added [expr {$added + [delay_branches $branches $target]}]
puts [format "clock branches: %d, latest at %.1f ps" [llength $branches] $target]

# phase 0's engines were built against the top's tree before the taps and branches were delayed, so they
# follow by as much
set count [expr {round($added / $delay_step)}]
puts [format "clock engines of phase 0: %.1f ps later, %d delay buffers" $added $count]
if {$count > 0} {
  delay_clock_pin [[$block findInst clock_engine_0] findITerm A] $count clock_delay_[incr delay_count]
}
detailed_placement
set_dont_touch $clock_trunk_cells
clock_tree_synthesis -clk_nets [list [$unit_net getName]] {*}$tree_options
foreach phase [array names lockup_buffer] {
  lassign $lockup_buffer($phase) gate_x gate_y source lockup_net
  set inst [place_clock_cell clock_lockup_$phase $trunk_buffer $gate_x $gate_y]
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $lockup_net
  lappend clock_trunk_cells [$inst getName]
}
detailed_placement
set_dont_touch $clock_trunk_cells
clock_tree_synthesis -clk_nets $lockup_nets {*}$tree_options
unset_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
save_stage 4_1_tree

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
source flow/kv_array/clock_adjust.tcl
estimate_parasitics -placement
repair_timing -setup
# about 20,000 shift paths between registers of different gates need a hold buffer, past the default limit
repair_timing -hold -hold_margin 5 -max_buffer_percent 50
detailed_placement
check_placement
save_stage 4_cts

report_stage 4_cts
