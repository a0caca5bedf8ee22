# The spine's west strip holds the read ports' slices and the return routers' edge registers at about three times
# the spine's mean power. On H13 the functional drop there rose from 0.7% at 30 um from the edge to 1.4% at 5 um,
# and to 1.8% (VDD) and 1.9% (VSS) at the edge itself, where the clock leaves beside the pins stood west of the
# first M5 pair and drew through the rails alone. Two changes, made once the cells are placed, so that the
# placement ahead of them stays as it was:
# - an M5 pair halfway between each two of the grid's pairs up to 33 um from the west edge, each a copy of the
#   shapes of the pair 2.7 um east of it (its straps and its vias to the rails and to M6);
# - no cell in the spine west of the first M5 pair: a placement blockage there, and the cells in it moved east.
#   The route stage removes the blockage before the fillers go in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]

# the grid's M5 pairs: the VSS strap's centre at 2.7 um and every 5.4 um after it, the VDD strap 0.192 um east
set half_pitch [expr {round(2.7 * $dbu)}]
set strap_half_width [expr {round(0.06 * $dbu)}]
set pair_span [expr {round(0.192 * $dbu)}]
set added {}
foreach net_name {VSS VDD} {
  set net [$block findNet $net_name]
  set swires [$net getSWires]
  set copied 0
  for {set template 1} {$template <= 6} {incr template} {
    set centre [expr {round((2.7 + 5.4 * $template) * $dbu)}]
    set low [expr {$centre - $strap_half_width}]
    set high [expr {$centre + $pair_span + $strap_half_width}]
    set straps 0
    set shapes {}
    foreach swire $swires {
      foreach box [$swire getWires] {
        if {[$box xMin] >= $low && [$box xMax] <= $high} {
          lappend shapes $swire $box
          if {![$box isVia] && [$box getTechLayer] eq $m5} {
            incr straps
          }
        }
      }
    }
    if {$straps == 0} {
      error "west_strip: no $net_name M5 strap in the pair at [expr {double($centre) / $dbu}] um"
    }
    foreach {swire box} $shapes {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          odb::dbSBox_create $swire [$box getTechVia] [expr {$x - $half_pitch}] $y STRIPE
        } else {
          odb::dbSBox_create $swire $via [expr {$x - $half_pitch}] $y STRIPE
        }
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] - $half_pitch}] [$box yMin] \
          [expr {[$box xMax] - $half_pitch}] [$box yMax] STRIPE
      }
      incr copied
    }
    if {$net_name eq "VSS"} {
      lappend added [format %.1f [expr {double($centre - $half_pitch) / $dbu}]]
    }
  }
  puts "west_strip: $copied $net_name shapes copied"
}
puts "west_strip: M5 pairs added with their VSS strap at [join $added {, }] um"

# The edge column west of engines 0 and 4 holds the west pins' overflow of input buffers, scan_out gates and
# registers, and on H15 it had the worst drop of both rails (1.61% VDD, 1.56% VSS) where it meets the spine,
# with one M5 pair and M6 stubs that reach only its M7 straps. Its pair is copied 2.7 um east over the column's
# full height outside the spine, where the pairs above already stand, and each M6 stub is drawn on to the copy.
set engine_west 1e9
set spine_low 1e9
set spine_high -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kv_engine"} {
    set box [$inst getBBox]
    set engine_west [expr {min($engine_west, [$box xMin])}]
    if {[$box yMin] == 0} {
      set spine_low [expr {min($spine_low, [$box yMax])}]
    } else {
      set spine_high [expr {max($spine_high, [$box yMin])}]
    }
  }
}
set spine_low [expr {min($spine_low, $spine_high)}]
set m6 [[ord::get_db_tech] findLayer M6]
set low [expr {round(2.7 * $dbu) - $strap_half_width}]
set high [expr {round(2.7 * $dbu) + $pair_span + $strap_half_width}]
set stub_end [expr {$high + $half_pitch + round(0.1 * $dbu)}]
foreach net_name {VSS VDD} {
  set net [$block findNet $net_name]
  set swires [$net getSWires]
  # the copies over the spine, whose extent the column's copy must meet
  set copy_low 1e12
  set copy_high -1e12
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box xMin] >= $low + $half_pitch
          && [$box xMax] <= $high + $half_pitch} {
        set copy_low [expr {min($copy_low, [$box yMin])}]
        set copy_high [expr {max($copy_high, [$box yMax])}]
      }
    }
  }
  if {$copy_low > $copy_high} {
    error "west_strip: no $net_name copy over the spine at [expr {double($low + $half_pitch) / $dbu}] um"
  }
  set shapes {}
  set stubs {}
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        if {$x >= $low && $x <= $high && ($y < $copy_low || $y > $copy_high)} {
          lappend shapes $swire $box
        }
      } elseif {[$box getTechLayer] eq $m6 && [$box xMin] == 0 && [$box xMax] < $engine_west
                 && ([$box yMax] < $spine_low || [$box yMin] > $spine_high)} {
        lappend stubs $swire $box
      } elseif {[$box xMin] >= $low && [$box xMax] <= $high && [$box getTechLayer] ne $m5
                 && ([$box yMax] < $copy_low || [$box yMin] > $copy_high)} {
        lappend shapes $swire $box
      } elseif {[$box xMin] >= $low && [$box xMax] <= $high && [$box getTechLayer] eq $m5} {
        lappend shapes $swire $box
      }
    }
  }
  set copied 0
  foreach {swire box} $shapes {
    if {[$box isVia]} {
      lassign [$box getViaXY] x y
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        odb::dbSBox_create $swire [$box getTechVia] [expr {$x + $half_pitch}] $y STRIPE
      } else {
        odb::dbSBox_create $swire $via [expr {$x + $half_pitch}] $y STRIPE
      }
      incr copied
    } elseif {[$box getTechLayer] eq $m5} {
      # the strap below and above the spine's copy, overlapping it by a strap width
      set overlap [expr {2 * $strap_half_width}]
      if {[$box yMin] < $copy_low} {
        odb::dbSBox_create $swire $m5 [expr {[$box xMin] + $half_pitch}] [$box yMin] \
          [expr {[$box xMax] + $half_pitch}] [expr {min([$box yMax], $copy_low + $overlap)}] STRIPE
        incr copied
      }
      if {[$box yMax] > $copy_high} {
        odb::dbSBox_create $swire $m5 [expr {[$box xMin] + $half_pitch}] [expr {max([$box yMin], $copy_high - $overlap)}] \
          [expr {[$box xMax] + $half_pitch}] [$box yMax] STRIPE
        incr copied
      }
    } else {
      odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $half_pitch}] [$box yMin] \
        [expr {[$box xMax] + $half_pitch}] [$box yMax] STRIPE
      incr copied
    }
  }
  foreach {swire box} $stubs {
    odb::dbSBox_create $swire $m6 [$box xMin] [$box yMin] $stub_end [$box yMax] STRIPE
  }
  if {$copied == 0 || [llength $stubs] == 0} {
    error "west_strip: nothing to copy into the edge column for $net_name"
  }
  puts "west_strip: $copied $net_name shapes copied into the edge column, [expr {[llength $stubs] / 2}] M6 stubs drawn on"
}

# the placement blockage starts past the rows' end caps, which the placement check refuses under a blockage
set spine_bottom 1e9
set spine_top 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kv_engine"} {
    set box [$inst getBBox]
    if {[$box yMin] == 0} {
      set spine_bottom [expr {min($spine_bottom, double([$box yMax]) / $dbu)}]
    } else {
      set spine_top [expr {min($spine_top, double([$box yMin]) / $dbu)}]
    }
  }
}
set end_cap [expr {double([[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]) / $dbu}]
# west of the first pair's VSS strap, on a whole site
set keepout [expr {0.054 * floor((2.7 - 0.06) / 0.054)}]
create_blockage -region [list $end_cap $spine_bottom $keepout $spine_top]
set inside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && ![$inst isFixed] && [$box xMin] < round($keepout * $dbu)
      && [$box yMin] >= round($spine_bottom * $dbu) && [$box yMax] <= round($spine_top * $dbu)} {
    incr inside
  }
}
puts [format "west_strip: blockage %.3f to %.3f um across the spine (%.3f to %.3f um), %d cells to move" \
  $end_cap $keepout $spine_bottom $spine_top $inside]
detailed_placement
check_placement
