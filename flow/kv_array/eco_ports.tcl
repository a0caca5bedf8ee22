# Hold from the input ports, timed as sign-off times it.
# Each port's budget counts from the register at the mean clock arrival, and which register that is depends on the
# corner: with both corners loaded the earlier stages pick it from their mixed arrivals and read the read data hold
# paths 9 ps better than sign-off, which times each corner in a session of its own on the extracted wires. This stage
# runs twice on the last routed stage, each time with one corner loaded and the parasitics read before the SDC:
#   ECO_CORNER=slow writes the setup slack of every register that an input port reaches, and the slow delay of each
#   hold buffer on the single-load chain into those registers whose setup slack is under the target;
#   ECO_CORNER=fast puts one delay cell before each of those registers whose hold slack is under the margin and
#   whose setup slack leaves room for the cell, takes out hold buffers where setup is short and the fast hold slack
#   leaves room, routes the touched nets and saves the stage, with the fast hold slack of every register input and
#   output port;
#   ECO_CORNER=slow ECO_STEP=swap then reads the saved stage and, where the setup of any register is still short, swaps
#   cells on its worst path from LVT to their SLVT twins, which have the same layout, while the fast hold of every
#   register behind each cell keeps room for an estimate of what the swap costs it, and saves the stage again.
# On H14 the earlier stages' hold repair, which times both corners at once, left chains of up to seven BUFx4 on the
# read data inputs, and sign-off read setup at -18.4 ps on 929 of them while their fast hold had 45 ps to spare.
set design kv_array
set result_dir $::env(RESULT_DIR)
set sdc_file constraints/kv_array/func.sdc
set corner $::env(ECO_CORNER)
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
set stage [expr {$step eq "swap" ? "5_route_ports" : "5_route_scan"}]

foreach file [glob flow/lib/*.tcl] {
  source $file
}

set_thread_count $::env(PNR_THREADS)
read_kit [list $corner]
set engine_views $::env(ENGINE_VIEWS)
read_lef $engine_views/kv_engine.lef
read_liberty -corner $corner $engine_views/kv_engine_[dict get {slow ss fast ff} $corner].lib
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

read_db $result_dir/$stage.odb
set ::clock_tree_built 1
read_spef $result_dir/$stage.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_kit_dont_use
source $::env(PLATFORM_DIR)/setRC.tcl

set reports $result_dir/reports/5_route_ports
file mkdir $reports

# the data and control inputs; clocks, scan inputs and the pins that the mode holds constant have no such paths
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk csr_clk test_mode scan_en} || [string match scan_in* $name]} {
    continue
  }
  lappend inputs $port
}
set endpoints [get_fanout -from $inputs -endpoints_only]
if {[llength $endpoints] < 1000} {
  error "the input ports reach [llength $endpoints] endpoints, expected the read data registers at least"
}

proc slack_of {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

# the hold buffers with a single load on the worst setup path into a register's pin, from the path's start
proc hold_buffers_on_path {pin} {
  with_output_to_variable text {report_checks -to $pin -path_delay max -format full -digits 2}
  set block [ord::get_db_block]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s+\S+\s+\S+\s+[v^]\s+(\S+)/Y \(BUF[^)]*\)$} $line -> name] && [string match hold* $name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: buffer $name on the path into [get_full_name $pin] is not in the database"
      }
      set output [[$inst findITerm Y] getNet]
      if {[llength [$output getITerms]] == 2 && [llength [$output getBTerms]] == 0 && [lsearch -exact $found $inst] < 0} {
        lappend found $inst
      }
    }
  }
  return $found
}

# a buffer's delay from its input to its output, the larger of the two edges at the given side
proc buffer_delay {inst side} {
  set name [$inst getName]
  set delay 0.0
  foreach edge {rise fall} {
    set out [get_property [get_pins $name/Y] arrival_${side}_$edge]
    set in [get_property [get_pins $name/A] arrival_${side}_$edge]
    set delay [expr {max($delay, $out - $in)}]
  }
  return $delay
}

# setup target after a trim, and the fast hold slack that a trim must leave
set setup_target 8
set trim_hold_floor 8

if {$step eq "swap"} {
  # the swap's cost to hold at the fast corner, as a share of the cell's slow delay: SLVT takes about a quarter off a
  # cell's delay, and the fast corner's delays are under half the slow ones, about 0.12 in all, and 0.15 keeps margin
  set swap_cost_share 0.15
  # the target covers the gap to sign-off, which read H15's routed top about 10 ps worse than this extraction
  set swap_target 12
  set hold_fast [dict create]
  set table [open $reports/hold_fast.tsv]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] pin slack
    dict set hold_fast $pin $slack
  }
  close $table
  # this is the last repair on the routed top, so registers inside it whose setup is short take the same steps
  set short_endpoints $endpoints
  set port_names [dict create]
  foreach pin $endpoints {
    dict set port_names [get_full_name $pin] 1
  }
  foreach pin [all_registers -data_pins] {
    if {[slack_of $pin max] < $swap_target && ![dict exists $port_names [get_full_name $pin]]} {
      lappend short_endpoints $pin
    }
  }
  puts "eco: [expr {[llength $short_endpoints] - [llength $endpoints]}] endpoints inside the top under $swap_target ps setup"

  set consumed [dict create]
  set swaps {}
  set rows {}
  set block [ord::get_db_block]
  foreach pin $short_endpoints {
    set name [get_full_name $pin]
    set before [slack_of $pin max]
    if {$before >= $swap_target} {
      continue
    }
    set tried [dict create]
    while {[slack_of $pin max] < $swap_target} {
      with_output_to_variable text {report_checks -to $pin -path_delay max -format full -digits 2}
      set chosen ""
      set best 0.0
      set last_time ""
      foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)\s+(\S+)\s+[v^]\s+(\S+)/(\S+) \((\S+)\)$} $line -> delay time inst_name pin_name master]} {
          continue
        }
        if {![regexp {^(.*)_75t_L$} $master -> base] || [string match *DFF* $master] || [string match SDF* $master]
            || [string match ICG* $master] || [dict exists $tried $inst_name]} {
          continue
        }
        set twin [[ord::get_db] findMaster ${base}_75t_SL]
        if {$twin eq "NULL" || $delay <= $best} {
          continue
        }
        set chosen $inst_name
        set chosen_master $twin
        set best $delay
      }
      if {$chosen eq ""} {
        break
      }
      dict set tried $chosen 1
      set inst [$block findInst [string map {\\ {}} $chosen]]
      set cost [expr {$swap_cost_share * $best}]
      set room 1
      if {[catch {get_fanout -from [get_pins -of_objects [get_cells $chosen] -filter "direction == output"] \
            -endpoints_only} behind]} {
        continue
      }
      foreach end $behind {
        set end_name [get_full_name $end]
        if {![dict exists $hold_fast $end_name]} {
          set room 0
          break
        }
        set used [expr {[dict exists $consumed $end_name] ? [dict get $consumed $end_name] : 0.0}]
        if {[dict get $hold_fast $end_name] - $used - $cost < $trim_hold_floor} {
          set room 0
          break
        }
      }
      if {!$room} {
        continue
      }
      foreach end $behind {
        set end_name [get_full_name $end]
        set used [expr {[dict exists $consumed $end_name] ? [dict get $consumed $end_name] : 0.0}]
        dict set consumed $end_name [expr {$used + $cost}]
      }
      $inst swapMaster $chosen_master
      lappend swaps [list $chosen [$chosen_master getName]]
    }
    lappend rows [format "%s\t%.2f\t%.2f" $name $before [slack_of $pin max]]
  }

  # where a path has no LVT cell left to swap, the cells that drive at most 32 registers, each with 12 ps of fast
  # hold slack or more (a size step takes a few ps off a cell's slow delay, under half that at the fast corner),
  # take the next larger size of their kind if that gains, nearest the register first; the rows are then legalized
  # and the touched nets routed
  set size_hold_floor 12
  set sizes [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(.*)x([0-9]+)f?_ASAP7_75t_(L|SL)$} [$master getName] -> kind size vt]} {
        dict lappend sizes $kind/$vt [list $size [$master getName]]
      }
    }
  }
  set sized {}
  set sized_rows {}
  remove_fillers
  global_route -start_incremental
  foreach pin $short_endpoints {
    set name [get_full_name $pin]
    if {[slack_of $pin max] >= $swap_target} {
      continue
    }
    set before [slack_of $pin max]
    set tried [dict create]
    for {set round 0} {$round < 8 && [slack_of $pin max] < $swap_target} {incr round} {
      with_output_to_variable text {report_checks -to $pin -path_delay max -format full -digits 2}
      set cells {}
      foreach line [split $text \n] {
        if {[regexp {^\s+\S+\s+\S+\s+[v^]\s+(\S+)/(\S+) \((\S+)\)$} $line -> inst_name pin_name master]
            && ![string match *DFF* $master] && ![string match SDF* $master] && ![string match ICG* $master]} {
          set cells [linsert $cells 0 [list $inst_name $master]]
        }
      }
      set changed 0
      foreach cell $cells {
        lassign $cell inst_name master
        if {[dict exists $tried $inst_name] || ![regexp {^(.*)x([0-9]+)f?_ASAP7_75t_(L|SL)$} $master -> kind size vt]} {
          continue
        }
        dict set tried $inst_name 1
        if {[catch {get_fanout -from [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] \
              -endpoints_only} behind] || [llength $behind] > 32} {
          continue
        }
        set room 1
        foreach end $behind {
          set end_name [get_full_name $end]
          if {![dict exists $hold_fast $end_name] || [dict get $hold_fast $end_name] < $size_hold_floor} {
            set room 0
          }
        }
        if {!$room} {
          continue
        }
        set larger ""
        foreach entry [lsort -integer -index 0 [dict get $sizes $kind/$vt]] {
          if {[lindex $entry 0] > $size} {
            set larger [lindex $entry 1]
            break
          }
        }
        if {$larger eq ""} {
          continue
        }
        set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
        set old_slack [slack_of $pin max]
        $inst swapMaster [[ord::get_db] findMaster $larger]
        if {[slack_of $pin max] <= $old_slack + 0.1} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          continue
        }
        lappend sized [list $inst_name $larger]
        set changed 1
        break
      }
      if {!$changed} {
        break
      }
    }
    lappend sized_rows [format "%s\t%.2f\t%.2f" $name $before [slack_of $pin max]]
  }
  detailed_placement
  foreach entry $sized {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} [lindex $entry 0]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  if {[llength $sized] > 0} {
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $reports/swap_route_drc.rpt -verbose 1
    set_thread_count $::env(PNR_THREADS)
  } else {
    set report [open $reports/swap_route_drc.rpt w]
    close $report
  }
  filler_placement {FILLER* DECAP*}
  global_connect
  check_placement
  set table [open $reports/ports_size.tsv w]
  puts $table "pin\tsetup_before_ps\tsetup_after_ps"
  puts $table [join $sized_rows \n]
  puts $table "cell\tmaster"
  foreach entry $sized {
    puts $table [join $entry \t]
  }
  close $table
  puts "eco: [llength $sized_rows] endpoints still short after the swaps, [llength $sized] cells sized up"

  set table [open $reports/ports_swap.tsv w]
  puts $table "pin\tsetup_before_ps\tsetup_after_ps"
  puts $table [join $rows \n]
  close $table
  set table [open $reports/swapped_cells.tsv w]
  puts $table "cell\tmaster"
  foreach swap $swaps {
    puts $table [join $swap \t]
  }
  close $table
  puts "eco: [llength $rows] endpoints under $swap_target ps setup, [llength $swaps] cells swapped to SLVT"
  save_stage 5_route_ports
  set summary [open $reports/swap_summary.txt w]
  puts $summary [format "cells swapped to SLVT %d, cells sized up %d, at %d endpoints under %d ps setup; worst setup of the input ports' registers before routing %.1f ps" \
    [llength $swaps] [llength $sized] [llength $rows] $swap_target [tcl::mathfunc::min {*}[lmap pin $endpoints {slack_of $pin max}]]]
  close $summary
  if {[llength $sized] > 0} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $result_dir/5_route_ports.spef
  }
  exit 0
}

if {$corner eq "slow"} {
  set table [open $reports/setup_slow.tsv w]
  set chains [open $reports/trim_slow.tsv w]
  puts $table "pin\tsetup_ps"
  puts $chains "pin\tbuffer\tslow_delay_ps"
  foreach pin $endpoints {
    set slack [slack_of $pin max]
    puts $table [format "%s\t%.2f" [get_full_name $pin] $slack]
    if {$slack < $setup_target} {
      foreach inst [hold_buffers_on_path $pin] {
        puts $chains [format "%s\t%s\t%.2f" [get_full_name $pin] [$inst getName] [buffer_delay $inst max]]
      }
    }
  }
  close $table
  close $chains
  puts "eco: setup slack of [llength $endpoints] endpoints written"
  exit 0
}

# The delay cell adds about 9 ps at the fast corner and 2.2 times that at the slow one. Sign-off read the read
# request slice's inputs about 1.5 ps worse at the fast corner and 5 ps better at the slow one than this session,
# and the registers that 35 ps of setup room had left without a cell missed hold there by up to 0.8 ps, so 25 ps
# of room serves.
set hold_margin 5
set setup_room 25
set delay_cell BUFx2_ASAP7_75t_L
set setup [dict create]
set table [open $reports/setup_slow.tsv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] pin slack
  dict set setup $pin $slack
}
close $table

set short {}
set no_room {}
foreach pin $endpoints {
  set name [get_full_name $pin]
  set hold [slack_of $pin min]
  if {$hold >= $hold_margin} {
    continue
  }
  if {![dict exists $setup $name]} {
    error "$name has no setup slack from the slow session"
  }
  if {[dict get $setup $name] >= $setup_room} {
    lappend short [list $pin $hold [dict get $setup $name] $delay_cell]
  } else {
    lappend no_room [list $name $hold [dict get $setup $name]]
  }
}
puts "eco: [llength $short] endpoints under $hold_margin ps hold get a delay cell, [llength $no_room] have no setup room"

# hold buffers to take out: at each register whose setup is under the target, along its worst path, until the
# slow delays taken out bring setup to the target, while every register behind each buffer keeps its fast hold
# slack, less what the buffers taken out ahead of it cost, above the floor
set trim_delay [dict create]
set table [open $reports/trim_slow.tsv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] pin buffer delay
  dict lappend trim_delay $pin $buffer $delay
}
close $table
set trims {}
set trimmed [dict create]
set consumed [dict create]
set trim_rows {}
set short_setup 0
foreach pin $endpoints {
  set name [get_full_name $pin]
  set slack [dict get $setup $name]
  if {$slack >= $setup_target} {
    continue
  }
  incr short_setup
  set taken 0
  if {[dict exists $trim_delay $name]} {
    foreach {buffer delay} [dict get $trim_delay $name] {
      if {$slack >= $setup_target} {
        break
      }
      if {[dict exists $trimmed $buffer]} {
        set slack [expr {$slack + $delay}]
        continue
      }
      set inst [[ord::get_db_block] findInst $buffer]
      set cost [buffer_delay $inst min]
      set behind [get_fanout -from [get_pins $buffer/Y] -endpoints_only]
      set room 1
      foreach end $behind {
        set end_name [get_full_name $end]
        set used [expr {[dict exists $consumed $end_name] ? [dict get $consumed $end_name] : 0.0}]
        if {[slack_of $end min] - $used - $cost < $trim_hold_floor} {
          set room 0
          break
        }
      }
      if {!$room} {
        continue
      }
      foreach end $behind {
        set end_name [get_full_name $end]
        set used [expr {[dict exists $consumed $end_name] ? [dict get $consumed $end_name] : 0.0}]
        dict set consumed $end_name [expr {$used + $cost}]
      }
      dict set trimmed $buffer 1
      lappend trims $inst
      set slack [expr {$slack + $delay}]
      incr taken
    }
  }
  lappend trim_rows [format "%s\t%.2f\t%.2f\t%d\t%.2f" $name [dict get $setup $name] [slack_of $pin min] $taken $slack]
}
puts "eco: $short_setup endpoints under $setup_target ps setup, [llength $trims] hold buffers to take out"
set table [open $reports/ports_trim.tsv w]
puts $table "pin\tsetup_slow_ps\thold_before_ps\tbuffers_taken\tsetup_estimate_ps"
puts $table [join $trim_rows \n]
close $table

set before [worst_slack -min]
remove_fillers
global_route -start_incremental
# a buffer goes by moving its loads onto its input net; that net's wires are taken away, so that it is routed anew
set block [ord::get_db_block]
foreach inst $trims {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
}
set table [open $reports/ports_hold.tsv w]
puts $table "pin\thold_before_ps\tsetup_slow_ps\tdelay_cell"
foreach entry $short {
  lassign $entry pin hold slack cell
  set name [get_full_name $pin]
  regsub -all {[^A-Za-z0-9_]} $name _ tag
  insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name port_hold_$tag -net_name port_hold_$tag
  puts $table [format "%s\t%.2f\t%.2f\t%s" $name $hold $slack $cell]
}
foreach entry $no_room {
  puts $table [format "%s\t%.2f\t%.2f\tnone" {*}$entry]
}
close $table
detailed_placement
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set_thread_count $::env(PNR_THREADS)
filler_placement {FILLER* DECAP*}
global_connect
check_placement
save_stage 5_route_ports

# the result on fresh parasitics, in this fast session
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $result_dir/5_route_ports.spef
read_spef $result_dir/5_route_ports.spef
set table [open $reports/hold_fast.tsv w]
puts $table "pin\thold_fast_ps"
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  puts $table [format "%s\t%.2f" [get_full_name $pin] [slack_of $pin min]]
}
close $table
set worst 1e30
foreach entry $short {
  set worst [expr {min($worst, [slack_of [lindex $entry 0] min])}]
}
set summary [open $reports/summary.txt w]
puts $summary [format "port hold, fast, its own session: %.1f ps before, %.1f ps after" $before [worst_slack -min]]
puts $summary [format "delay cells %d; worst hold at those endpoints after %.1f ps; %d short endpoints without setup room" \
  [llength $short] $worst [llength $no_room]]
puts $summary [format "hold buffers taken out %d, at %d endpoints under %d ps setup in the slow session" \
  [llength $trims] $short_setup $setup_target]
close $summary
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold_paths.txt
