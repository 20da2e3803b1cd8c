# ============================================================================
# place_setup.tcl
# Spine and channel kept for routing; divider and test clock mux fixed
# beside the clock pin
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------

# The strips are sized to hold every cell of the top (floorplan.tcl). A soft
# blockage keeps global placement out of the spine, whose tracks carry the
# nets between the banks and the strips; legalization and repair may still
# put buffers there. Left open, the placer spread the allocation and release
# logic down the spine (run top_cts_07), and the spine's vertical tracks
# overflowed. The channels have no rows at all (channel_rows.tcl).
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set west_right  {}
set east_left   {}
set bank_bottom {}
set bank_top    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "occ_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $middle_x} {
    lappend west_right [$box xMax]
  } else {
    lappend east_left [$box xMin]
  }
  lappend bank_bottom [$box yMin]
  lappend bank_top [$box yMax]
}
set x1 [tcl::mathfunc::max {*}$west_right]
set x2 [tcl::mathfunc::min {*}$east_left]
set y1 [tcl::mathfunc::min {*}$bank_bottom]
set y2 [tcl::mathfunc::max {*}$bank_top]
set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
$blockage setSoft
puts [format "place setup: soft blockage %.3f %.3f to %.3f %.3f" \
  [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]

# ----------------------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------------------

# Left to the placer, the divider register went to the south-east corner
# while its clock and the AXI registers are at the north end (run
# top_cts_07: axi_clk insertion 717 ps against 714). The divider, its
# buffer and the test clock mux are put in the top rows just east of the
# clock pin, towards the AXI pins, and held FIRM through global placement.
# resize.tcl releases them to PLACED, so that legalization can make room
# for any resizing.

set clock_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match */u_clock_divider/* $name] || [string match */u_clock_mux/* $name]} {
    lappend clock_cells $inst
  }
}
if {[llength $clock_cells] < 4} {
  utl::error FLW 841 "found [llength $clock_cells] divider and clock mux cells, expected at least 4"
}

# Placed instances of a row, as x intervals in DBU
proc row_intervals {row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set ibox [$inst getBBox]
    if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin]} {
      lappend taken [list [$ibox xMin] [$ibox xMax]]
    }
  }
  return $taken
}

# First free x at or after x for a cell of the given width, on the site grid
proc free_x {row x width} {
  set site  [[$row getSite] getWidth]
  set box   [$row getBBox]
  set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
  set taken [row_intervals $row]
  set moved 1
  while {$moved} {
    set moved 0
    foreach interval $taken {
      lassign $interval low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {[$box xMin] + (($high - [$box xMin] + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$box xMax]} {
    utl::error FLW 842 "no room in row [$row getName] for a clock cell"
  }
  return $x
}

# Site for a cell of the given width at x, snapped to the site grid and
# moved east past anything placed or claimed in the row. Claims are kept
# per row, so that buffers placed in one go need no new search of the row.
# Returns "" when the row ends first, or with exact set, when the site at x
# is taken.
proc claim_site {row x width {exact 0}} {
  global claimed
  set box  [$row getBBox]
  set site [[$row getSite] getWidth]
  if {![info exists claimed($row)]} {
    set claimed($row) [row_intervals $row]
  }
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  set start $x
  set moved 1
  while {$moved} {
    set moved 0
    foreach interval $claimed($row) {
      lassign $interval low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {[$box xMin] + (($high - [$box xMin] + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$box xMax] || ($exact && $x != $start)} {
    return ""
  }
  lappend claimed($row) [list $x [expr {$x + $width}]]
  return $x
}

# The clock pin's x, and the rows second and third from the top of the core
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {
  list [[$row getBBox] yMin] $row
}]]
set gap [expr {round(1.08 * $dbu)}]
set x   [expr {$pin_x + round(2.16 * $dbu)}]
set index 0
foreach inst $clock_cells {
  set row [lindex $rows [expr {1 + $index % 2} ] 1]
  set width [[$inst getMaster] getWidth]
  set cell_x [free_x $row $x $width]
  $inst setOrient [$row getOrient]
  $inst setLocation $cell_x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  puts [format "clock cells: %-48s at %8.3f %8.3f" [$inst getName] \
    [expr {double($cell_x) / $dbu}] [expr {double([[$row getBBox] yMin]) / $dbu}]]
  if {$index % 2} {
    set x [expr {$cell_x + $width + $gap}]
  }
  incr index
}

# ----------------------------------------------------------------------------
# Crossbar credit registers
# ----------------------------------------------------------------------------

# The crossbar's credit_return registers feed its own credit logic in the
# south strip and the slot reclaim in the north strip. Left free, global
# placement put them and the crossbar's spend logic in the north strip, and
# the result ports' ready loop then crossed the die twice (run top_cts_10:
# -238 ps at SS). They are fixed in the top rows of the south strip beside
# the spine through global placement, and resize.tcl releases them.
set credit_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_result_xbar/credit_return*} [$inst getName]]} {
    lappend credit_flops $inst
  }
}
if {[llength $credit_flops] != 16} {
  utl::error FLW 843 "found [llength $credit_flops] crossbar credit registers, expected 16"
}
set south_rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > [tcl::mathfunc::min {*}$bank_bottom] || [$box xMin] > $x1 || [$box xMax] < $x2} {
    continue
  }
  list [$box yMin] $row
}]]
set x [expr {($x1 + $x2) / 2 - round(8.0 * $dbu)}]
set index 0
foreach inst $credit_flops {
  set row [lindex $south_rows [expr {$index % 4}] 1]
  set width [[$inst getMaster] getWidth]
  set cell_x [free_x $row $x $width]
  $inst setOrient [$row getOrient]
  $inst setLocation $cell_x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  if {$index % 4 == 3} {
    set x [expr {$cell_x + $width}]
  }
  incr index
}
puts "place setup: [llength $credit_flops] crossbar credit registers fixed beside the south mouth"

# ----------------------------------------------------------------------------
# Link feeders
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] feeders.tcl]
source [file join [file dirname [info script]] spine_links.tcl]
