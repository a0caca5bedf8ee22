# Every switching port keeps a buffer of its own. Repair takes out a few port buffers whose nets it rebuilds, so
# after placement's repair those get a new one and every port buffer is held; a later stage stops if one is gone.
proc hold_port_buffers {{restore 0}} {
  set block [ord::get_db_block]
  set missing {}
  set held 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk csr_clk}} {
      continue
    }
    # an input feeds one buffer alone, an output is driven by one
    set buffer NULL
    if {[$bterm getIoType] eq "INPUT"} {
      set iterms [$net getITerms]
      if {[llength $iterms] == 1} {
        set buffer [[lindex $iterms 0] getInst]
      }
    } elseif {[$net getFirstOutput] ne "NULL"} {
      set buffer [[$net getFirstOutput] getInst]
    }
    if {$buffer ne "NULL" && ![regexp {^BUF} [[$buffer getMaster] getName]]} {
      set buffer NULL
    }
    if {$buffer eq "NULL" && $restore} {
      regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
      set inserted [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer_$name \
        -net_name port_buffered_$name]
      set buffer [$block findInst [get_full_name $inserted]]
      puts "port buffer restored: [$bterm getName]"
    }
    if {$buffer eq "NULL"} {
      lappend missing [$bterm getName]
      continue
    }
    $buffer setDoNotTouch 1
    incr held
  }
  if {[llength $missing]} {
    error "ports without their own buffer: [lrange $missing 0 19] ([llength $missing] in all)"
  }
  puts "port buffers held: $held"
}
