# ============================================================================
# frame.tcl
# Spine and channel edges from the placed banks
# ============================================================================

# Inner edges of the four banks, in database units: the spine lies between
# spine_low and spine_high, the channels between channel_low and
# channel_high, and the strips below south_edge and above north_edge.
proc bank_frame {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

  set frame [dict create spine_low [$die xMin] spine_high [$die xMax] \
    channel_low [$die yMin] channel_high [$die yMax] south_edge [$die yMax] north_edge [$die yMin]]
  set banks 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "occ_bank"} {
      continue
    }
    incr banks
    set box [$inst getBBox]
    if {[$box xMax] < $middle_x} {
      dict set frame spine_low [expr {max([dict get $frame spine_low], [$box xMax])}]
    } else {
      dict set frame spine_high [expr {min([dict get $frame spine_high], [$box xMin])}]
    }
    if {[$box yMax] < $middle_y} {
      dict set frame channel_low [expr {max([dict get $frame channel_low], [$box yMax])}]
    } else {
      dict set frame channel_high [expr {min([dict get $frame channel_high], [$box yMin])}]
    }
    dict set frame south_edge [expr {min([dict get $frame south_edge], [$box yMin])}]
    dict set frame north_edge [expr {max([dict get $frame north_edge], [$box yMax])}]
  }
  if {$banks != 4} {
    utl::error FLW 862 "found $banks banks, expected four"
  }
  return $frame
}
