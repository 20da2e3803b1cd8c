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
#
# The north half of the spine also holds the clock tree's trunk and delay
# buffers, whose rails the M5 straps alone fed over 93 um: sign-off top_r6
# read 2.93% of VDD and 3.00% of VSS drop there (y = 140 to 180 um), against
# at most 1.52% in the south half. The pair is therefore kept in the north
# half from SPINE_PAIR_GAP above the crossing to SPINE_PAIR_GAP below the
# north mouth. A probe of the first global route on the tree of run
# top_route_57 used at most 109 of the spine's 185 M7 tracks there (y = 145
# um), and the pair takes 26.
source [file join [file dirname [info script]] frame.tcl]
set frame [bank_frame]
dict with frame {}

# Cuts the straps of one layer inside a rectangle and removes the vias to
# that layer there. Returns the number of straps cut. Every box is found
# before any is destroyed or made, because a new box can move the others
# and leave their handles stale.
proc cut_straps {layer_name left right low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set doomed {}
  set pieces {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMax] <= $left || [$wire xMin] >= $right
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
            lappend doomed $wire
          }
          continue
        }
        if {[$wire getTechLayer] ne $layer} {
          continue
        }
        lassign [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] [$wire getWireShapeType]] x0 y0 x1 y1 shape
        lappend doomed $wire
        if {$y0 < $low} {
          lappend pieces [list $swire $x0 $y0 $x1 $low $shape]
        }
        if {$y1 > $high} {
          lappend pieces [list $swire $x0 $high $x1 $y1 $shape]
        }
      }
    }
  }
  set cut 0
  foreach wire $doomed {
    if {![$wire isVia]} {
      incr cut
    }
    odb::dbSBox_destroy $wire
  }
  foreach piece $pieces {
    lassign $piece swire x0 y0 x1 y1 shape
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
  }
  return $cut
}

# Moves an end of the kept pair past any via to M7 that it would split, so
# that cut_straps removes that via whole with the cut part.
proc clear_of_vias {left right y side} {
  set block [ord::get_db_block]
  set moved 1
  while {$moved} {
    set moved 0
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] || [$wire xMax] <= $left || [$wire xMin] >= $right
              || [$wire yMin] >= $y || [$wire yMax] <= $y} {
            continue
          }
          set via [$wire getBlockVia]
          if {$via eq "NULL"} {
            set via [$wire getTechVia]
          }
          if {"M7" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
            continue
          }
          set y [expr {$side eq "above" ? [$wire yMax] : [$wire yMin]}]
          set moved 1
        }
      }
    }
  }
  return $y
}

set pair_gap  [expr {round($::env(SPINE_PAIR_GAP) * $dbu)}]
set pair_low  [clear_of_vias $spine_low $spine_high [expr {$channel_high + $pair_gap}] above]
set pair_high [clear_of_vias $spine_low $spine_high [expr {$north_edge - $pair_gap}] below]
if {$pair_high - $pair_low < $pair_gap} {
  utl::error FLW 897 "the north spine is too short to keep its M7 pair [expr {2 * $::env(SPINE_PAIR_GAP)}] um from its ends"
}
set straps_cut [expr {[cut_straps M7 $spine_low $spine_high $south_edge $pair_low]
                      + [cut_straps M7 $spine_low $spine_high $pair_high $north_edge]}]
puts [format "Spine: %d M7 straps cut between the strips, the pair kept from %.3f to %.3f um" \
  $straps_cut [expr {$pair_low / double($dbu)}] [expr {$pair_high / double($dbu)}]]
if {$straps_cut == 0} {
  utl::error FLW 822 "no M7 strap found in the spine"
}

# ----------------------------------------------------------------------------
# M7 straps out of the link bands
# ----------------------------------------------------------------------------

# The long links cross each bank on M7 in a band (feeders.tcl). With straps
# in the bands a north bank's result link found the spine as cheap as its
# band, and 264 of the 504 took the spine (run top_route_21, design review
# DR-30). Over each bank the straps stay only outside its band, and the
# bank's IR analysis is fed where they remain (make bank-sources).
#
# One pair stays in each band: the one nearest the middle of the bank's
# supply pins, which are M6 straps across its width. The top's IR analysis
# draws a bank's current at the middle of each of those pins, and with the
# band empty that middle lay 20.5 to 22.7 um of M6 from the nearest M7
# strap: on u_bank1 the two M6 segments to it carried 3.1 mA of VDD and
# most of the 25.9 mV (3.69%) read there (sign-off top_r5).
set band_width [expr {round($::env(FEEDER_BAND_WIDTH) * $dbu)}]
set band_gap   [expr {round($::env(FEEDER_BAND_GAP) * $dbu)}]
set middle_x   [expr {([$die xMin] + [$die xMax]) / 2}]

# The left and right edges of the M7 straps of a net that cross a column
proc strap_near {net_name x low high} {
  set best {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"
          || [$wire yMax] < $high || [$wire yMin] > $low} {
        continue
      }
      set distance [expr {abs(([$wire xMin] + [$wire xMax]) / 2 - $x)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$wire xMin] [$wire xMax]]
      }
    }
  }
  return [lrange $best 1 2]
}

# The middle of a bank's VDD pin shapes in x, in the top's coordinates.
# The banks stand R0 or MY (pdn.tcl).
proc supply_middle {inst} {
  set left {}
  set right {}
  foreach mpin [[[$inst getMaster] findMTerm VDD] getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend left [$geometry xMin]
      lappend right [$geometry xMax]
    }
  }
  set middle [expr {([tcl::mathfunc::min {*}$left] + [tcl::mathfunc::max {*}$right]) / 2}]
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0      { return [expr {[$box xMin] + $middle}] }
    MY      { return [expr {[$box xMax] - $middle}] }
    default { utl::error FLW 896 "[$inst getName] stands [$inst getOrient], not R0 or MY" }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "occ_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $middle_x} {
    set right [expr {[$box xMax] - $band_gap}]
    set left  [expr {$right - $band_width}]
  } else {
    set left  [expr {[$box xMin] + $band_gap}]
    set right [expr {$left + $band_width}]
  }
  set centre [supply_middle $inst]
  set kept [concat [strap_near VDD $centre [$box yMin] [$box yMax]] \
                   [strap_near VSS $centre [$box yMin] [$box yMax]]]
  if {[llength $kept] != 4} {
    utl::error FLW 894 "no M7 strap pair found at the supply middle of [$inst getName]"
  }
  set kept_left  [tcl::mathfunc::min {*}$kept]
  set kept_right [tcl::mathfunc::max {*}$kept]
  if {$kept_left <= $left || $kept_right >= $right} {
    utl::error FLW 895 "the kept M7 pair over [$inst getName] is not inside its band"
  }
  set straps_cut [expr {[cut_straps M7 $left [expr {$kept_left - 1}] [$box yMin] [$box yMax]]
                        + [cut_straps M7 [expr {$kept_right + 1}] $right [$box yMin] [$box yMax]]}]
  puts [format "Band over %s: %d M7 straps cut, the pair at %.3f to %.3f um kept at the supply middle %.3f um" \
    [$inst getName] $straps_cut [expr {$kept_left / double($dbu)}] [expr {$kept_right / double($dbu)}] \
    [expr {$centre / double($dbu)}]]
  if {$straps_cut == 0} {
    utl::error FLW 823 "no M7 strap found in the band over [$inst getName]"
  }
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
