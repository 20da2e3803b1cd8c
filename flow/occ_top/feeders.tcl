# ============================================================================
# feeders.tcl
# Strip-end buffers of the links that cross a bank on M7
# ============================================================================

# The result links of the north banks and the release and init links of the
# south banks cross the other bank of their column on M7 and turn in the
# channel. Each such link gets a buffer at its strip end, fixed under the
# link's M7 band, so that the long net's box spans the bank that it crosses
# and the router finds the path over it. Left with both ends beside the
# spine, these nets went through the spine's mouths (run top_route_03).

source [file join [file dirname [info script]] .. lib units.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

set feeder_master [[ord::get_db] findMaster $::env(FEEDER_BUFFER)]
set band_width [expr {round($::env(FEEDER_BAND_WIDTH) * $dbu)}]
set band_gap   [expr {round($::env(FEEDER_BAND_GAP) * $dbu)}]
set band_rows  $::env(FEEDER_ROWS)

# ----------------------------------------------------------------------------
# Banks by position
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "occ_bank"} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {[$box xMax] < $middle_x ? "west" : "east"}]
  set level  [expr {[$box yMax] < $middle_y ? "south" : "north"}]
  set bank($column,$level) $inst
}
if {[array size bank] != 4} {
  utl::error FLW 851 "feeders: expected four banks, one in each quarter"
}

# ----------------------------------------------------------------------------
# Free sites of the strip rows nearest a bank edge
# ----------------------------------------------------------------------------

# Rows within the band's x range, nearest the crossed bank first. The taken
# intervals of each row come from row_intervals (place_setup.tcl).
proc band_rows {crossed side low high count} {
  set block [ord::get_db_block]
  set box [$crossed getBBox]
  set candidates {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > $low || [$row_box xMax] < $high} {
      continue
    }
    if {$side eq "south" && [$row_box yMax] <= [$box yMin]} {
      lappend candidates [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    }
    if {$side eq "north" && [$row_box yMin] >= [$box yMax]} {
      lappend candidates [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  set rows [lmap candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$count - 1}]] {
    lindex $candidate 1
  }]
  if {[llength $rows] < $count} {
    utl::error FLW 852 "feeders: [llength $rows] strip rows under the band over [$crossed getName], need $count"
  }
  return $rows
}

# ----------------------------------------------------------------------------
# Links and buffers
# ----------------------------------------------------------------------------

# Each entry: the bank whose links cross, the strip they serve, and the bank
# that they cross.
set plans [list \
  [list $bank(west,north) south $bank(west,south) west] \
  [list $bank(east,north) south $bank(east,south) east] \
  [list $bank(west,south) north $bank(west,north) west] \
  [list $bank(east,south) north $bank(east,north) east]]

set total 0
foreach plan $plans {
  lassign $plan source side crossed column
  set source_name [$source getName]

  # Links of this bank whose outside end lies in the strip, by pin position
  set links {}
  foreach iterm [$source getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set outside {}
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $source} {
        lappend outside [unit_side [$inst getName]]
      }
    }
    # Only a link whose every outside end is in the strip gets a feeder.
    # The clock and nets that reach both strips, such as the core reset
    # and scan enable, stay with the spine.
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [lsort -unique $outside] ne [list $side]} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend links [list [$pin_box yMin] $iterm]
  }
  set links [lsort -integer -index 0 $links]
  if {[llength $links] == 0} {
    utl::error FLW 853 "feeders: no $side links on $source_name"
  }

  # Band beside the spine edge of the crossed bank
  set crossed_box [$crossed getBBox]
  if {$column eq "west"} {
    set high [expr {[$crossed_box xMax] - $band_gap}]
    set low  [expr {$high - $band_width}]
  } else {
    set low  [expr {[$crossed_box xMin] + $band_gap}]
    set high [expr {$low + $band_width}]
  }
  set rows [band_rows $crossed $side $low $high $band_rows]
  set per_row [expr {([llength $links] + $band_rows - 1) / $band_rows}]
  set step [expr {($high - $low) / $per_row}]
  set width [$feeder_master getWidth]
  if {$step < $width} {
    utl::error FLW 854 "feeders: [llength $links] buffers do not fit a band of [expr {double($band_width) / $dbu}] um in $band_rows rows"
  }

  set index 0
  foreach link $links {
    set iterm [lindex $link 1]
    set net   [$iterm getNet]
    set pin   [[$iterm getMTerm] getName]
    set base  feed_${source_name}_[regsub -all {[\[\]]} $pin _]
    set base  [string trimright $base _]

    # An output of the bank drives the buffer alone, and an input is the
    # buffer's only load.
    # insert_buffer appends a number to the names given, so the buffer
    # takes its plain name afterwards.
    if {[$iterm isOutputSignal]} {
      set added [insert_buffer -buffer_cell [$feeder_master getName] -net [get_nets -of_objects [get_pins $source_name/$pin]] \
        -buffer_name $base -net_name ${base}_link]
    } else {
      set added [insert_buffer -buffer_cell [$feeder_master getName] \
        -load_pins [get_pins $source_name/$pin] -buffer_name $base -net_name ${base}_link]
    }
    set buffer [sta::sta_to_db_inst $added]
    if {$buffer eq "NULL" || $buffer eq ""} {
      utl::error FLW 855 "feeders: insert_buffer made no buffer for $source_name/$pin"
    }
    $buffer rename $base

    # Site on the band's grid, moved east past anything already there
    set row  [lindex $rows [expr {$index / $per_row}]]
    set slot [expr {$index % $per_row}]
    if {$column eq "west"} {
      set slot [expr {$per_row - 1 - $slot}]
    }
    set row_box [$row getBBox]
    set x [claim_site $row [expr {$low + $slot * $step}] $width]
    if {$x eq ""} {
      utl::error FLW 856 "feeders: row [$row getName] has no free site for $base"
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [$row_box yMin]
    $buffer setPlacementStatus FIRM

    # The long net has no room for repair buffers on its way over the bank,
    # and the mark also keeps the buffer through buffer removal. The buffer
    # itself stays free, because a marked load stops the buffering of a
    # net with other loads, such as the core reset (RSZ-3006).
    [$iterm getNet] setDoNotTouch 1
    incr index
  }
  incr total $index
  puts [format "feeders: %3d %s links of %s under %.1f to %.1f um over %s" $index $side \
    $source_name [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] [$crossed getName]]
}

global_connect
puts "feeders: $total strip-end buffers"
