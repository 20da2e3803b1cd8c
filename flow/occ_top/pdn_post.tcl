# ============================================================================
# pdn_post.tcl
# Supply stacks on one M3 track, then the bump feeds
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# M5 straps
# ----------------------------------------------------------------------------

set m5 [$tech findLayer M5]
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# M2 to M5 stacks
# ----------------------------------------------------------------------------

# pdngen joins each rail to a 120 nm M5 strap with two- and three-cut vias
# under a 90 nm M3 pad. The pad's east edge stands 15 nm (VSS) or 3 nm
# (VDD) from the wire on the next M3 track, under the 18 nm minimum, and the
# kit's deck skips gaps at such short edges. Each stack is drawn again with
# single cuts on the M3 track nearest its strap's centre, with M3 and M4
# pads grown to the layers' minimum areas, so that the pads leave 18 nm to
# both neighbours.
set m3_grid   [$block findTrackGrid [$tech findLayer M3]]
set m3_tracks [$m3_grid getGridX]
set m3_origin [lindex $m3_tracks 0]
set m3_pitch  [expr {[lindex $m3_tracks 1] - $m3_origin}]
if {[$m3_grid getNumGridPatternsX] != 1} {
  utl::error FLW 904 "supply stacks: the M3 track grid has [$m3_grid getNumGridPatternsX] patterns"
}

set cut_layers {V2 V3 V4}
set pad_layers {M3 M4}
set stack_vias [list [$tech findVia VIA23] [$tech findVia VIA34] [$tech findVia VIA45]]
set m3_pad [list [expr {round(0.009 * $dbu)}] [expr {round(0.019 * $dbu)}]]
set m4_pad [list [expr {round(0.042 * $dbu)}] [expr {round(0.012 * $dbu)}]]
set m5_half [expr {round(0.012 * $dbu)}]

set stacks 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set old {}
    set sites {}
    set cuts {V2 0 V3 0 V4 0}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set cut ""
        foreach via_box [$via getBoxes] {
          set name [[$via_box getTechLayer] getName]
          if {$name in $cut_layers} {
            set cut $name
          }
        }
        if {$cut eq ""} {
          continue
        }
        lappend old $box
        dict incr cuts $cut
        if {$cut eq "V2"} {
          lappend sites [concat [$box getViaXY] [$box getWireShapeType]]
        }
      } elseif {[[$box getTechLayer] getName] in $pad_layers} {
        lappend old $box
      }
    }
    if {[dict get $cuts V2] != [dict get $cuts V3] || [dict get $cuts V2] != [dict get $cuts V4]} {
      utl::error FLW 905 "supply stacks: $net has unequal via counts ($cuts)"
    }
    foreach box $old {
      odb::dbSBox_destroy $box
    }

    foreach site $sites {
      lassign $site x y shape
      set strap ""
      foreach box $straps($net) {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set strap $box
        }
      }
      if {$strap eq ""} {
        utl::error FLW 906 "supply stacks: no $net strap over the stack at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
      }
      lassign $strap x1 y1 x2 y2
      set centre [expr {($x1 + $x2) / 2.0}]
      set track [expr {$m3_origin + round(($centre - $m3_origin) / $m3_pitch) * $m3_pitch}]
      if {$track - $m5_half < $x1 || $track + $m5_half > $x2} {
        utl::error FLW 907 "supply stacks: the M3 track at [expr {$track / double($dbu)}] leaves the $net strap"
      }

      foreach via $stack_vias {
        odb::dbSBox_create $swire $via $track $y $shape
      }
      lassign $m3_pad half_x half_y
      odb::dbSBox_create $swire [$tech findLayer M3] [expr {$track - $half_x}] [expr {$y - $half_y}] \
        [expr {$track + $half_x}] [expr {$y + $half_y}] $shape
      lassign $m4_pad half_x half_y
      odb::dbSBox_create $swire [$tech findLayer M4] [expr {$track - $half_x}] [expr {$y - $half_y}] \
        [expr {$track + $half_x}] [expr {$y + $half_y}] $shape
      incr stacks
    }
  }
}
if {$stacks == 0} {
  utl::error FLW 908 "supply stacks: no M2 to M5 stack found"
}
utl::info FLW 909 "supply stacks: $stacks drawn again on one M3 track"

source [file join [file dirname [info script]] bumps.tcl]
