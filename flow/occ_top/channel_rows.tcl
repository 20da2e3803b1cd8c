# ============================================================================
# channel_rows.tcl
# No rows in the channels between north and south banks
# ============================================================================

# Every link that crosses a bank turns in a channel, so the channels hold no
# cells at all (design review DR-17). Their rows are removed before the tap
# cells go in, and only the part across the spine stays. A repair buffer
# put there is legalized into the spine or the strips.
source [file join [file dirname [info script]] frame.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set frame [bank_frame]
dict with frame {}

set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $channel_low || [$box yMin] >= $channel_high} {
    continue
  }
  set site  [$row getSite]
  set width [$site getWidth]
  set name  [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set first [expr {[$box xMin] + (($spine_low - [$box xMin] + $width - 1) / $width) * $width}]
  set count [expr {($spine_high - $first) / $width}]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site $first $y $orient HORIZONTAL $count $width
  }
  incr removed
}
puts [format "channel rows: %d rows cut to the spine, %.3f to %.3f um" $removed \
  [expr {double($spine_low) / $dbu}] [expr {double($spine_high) / $dbu}]]
if {$removed == 0} {
  utl::error FLW 861 "channel rows: no row in the channels"
}
