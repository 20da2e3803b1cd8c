# ============================================================================
# bumps.tcl
# Spine straps and the supply pins under the bumps
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# M7 straps out of the spine
# ----------------------------------------------------------------------------

# Every bank link that enters the spine turns in it on M3, M5 or M7, and the
# spine's vertical tracks at the south mouth ran out in global routing (runs
# top_route_07 and top_route_09), while the M7 pair there took 28 of its 185
# M7 tracks. The spine rows hold only repeaters and taps, so between the
# strips their rails are fed by the M5 straps, which reach the strips and
# the channels' M6 straps at the crossing. The pair stays in the strips.
source [file join [file dirname [info script]] frame.tcl]
set frame [bank_frame]
dict with frame {}

# Cuts the straps of one layer inside the spine between two heights and
# removes the vias to that layer there. Returns the number of straps cut.
proc cut_spine_straps {layer_name low high} {
  upvar frame frame
  dict with frame {}
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set cut 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMax] <= $spine_low || [$wire xMin] >= $spine_high
            || [$wire yMax] <= $low || [$wire yMin] >= $high} {
          continue
        }
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} {
            set via [$wire getTechVia]
          }
          if {$layer_name in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
              && [$wire yMin] >= $low && [$wire yMax] <= $high} {
            odb::dbSBox_destroy $wire
          }
          continue
        }
        if {[$wire getTechLayer] ne $layer} {
          continue
        }
        lassign [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] [$wire getWireShapeType]] left bottom right top shape
        odb::dbSBox_destroy $wire
        if {$bottom < $low} {
          odb::dbSBox_create $swire $layer $left $bottom $right $low $shape
        }
        if {$top > $high} {
          odb::dbSBox_create $swire $layer $left $high $right $top $shape
        }
        incr cut
      }
    }
  }
  return $cut
}

set straps_cut [cut_spine_straps M7 $south_edge $north_edge]
puts "Spine: $straps_cut M7 straps cut between the strips"
if {$straps_cut == 0} {
  utl::error FLW 822 "no M7 strap found in the spine"
}

# ----------------------------------------------------------------------------
# Bump feeds
# ----------------------------------------------------------------------------

# The chip's bumps sit on a square lattice at BUMP_PITCH around the die
# centre, VDD and VSS in a checkerboard, each over one M9 strap pair. The
# strap under a pad becomes a pin of its net, so the grid is fed there and
# nowhere else.
set m9 [[ord::get_db_tech] findLayer M9]

proc strap_columns {net layer} {
  set columns {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
        lappend columns [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  return [lsort -unique -integer -index 0 $columns]
}

set bump_pitch [expr {round($::env(BUMP_PITCH) * $dbu)}]
set pad_half   [expr {round($::env(BUMP_PAD) * $dbu / 2)}]
set bump_x     [expr {([$die xMin] + [$die xMax]) / 2}]
set bump_y     [expr {([$die yMin] + [$die yMax]) / 2}]

foreach name {VDD VSS} kind {POWER GROUND} {
  set net [$block findNet $name]
  set straps($name) [strap_columns $net $m9]
  set bterm [$net get1stBTerm]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $kind
  set terminal($name) $bterm
  set count($name) 0
}

set column_min [expr {$bump_x - (($bump_x - [$die xMin]) / $bump_pitch) * $bump_pitch}]
set row_min    [expr {$bump_y - (($bump_y - [$die yMin]) / $bump_pitch) * $bump_pitch}]
for {set x $column_min} {$x <= [$die xMax]} {incr x $bump_pitch} {
  for {set y $row_min} {$y <= [$die yMax]} {incr y $bump_pitch} {
    set parity [expr {(($x - $column_min) / $bump_pitch + ($y - $row_min) / $bump_pitch) % 2}]
    set name [expr {$parity == 0 ? "VDD" : "VSS"}]
    set pad_low  [expr {max([$die yMin], $y - $pad_half)}]
    set pad_high [expr {min([$die yMax], $y + $pad_half)}]
    foreach strap $straps($name) {
      lassign $strap left right
      if {$right < $x - $pad_half || $left > $x + $pad_half} {
        continue
      }
      set pin [odb::dbBPin_create $terminal($name)]
      odb::dbBox_create $pin $m9 $left $pad_low $right $pad_high
      $pin setPlacementStatus FIRM
      incr count($name)
    }
  }
}

puts [format "Bumps at %.1f um pitch, pads %.1f um: VDD %d feeds, VSS %d feeds" \
  $::env(BUMP_PITCH) $::env(BUMP_PAD) $count(VDD) $count(VSS)]
if {$count(VDD) == 0 || $count(VSS) == 0} {
  utl::error FLW 821 "a supply has no bump feed"
}
