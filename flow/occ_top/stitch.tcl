# ============================================================================
# stitch.tcl
# Spine scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] .. lib scan.tcl]

# The banks carry chains 0 to 15 through their own ports. The spine's flops
# form the last four. The flops of one clock net stay together, so that the
# AXI flops, which take clk through the test clock mux in shift, form one
# run and most links share their clock path up to a leaf.
set scan_in  {}
set scan_out {}
for {set chain $::env(SPINE_FIRST_CHAIN)} {$chain < $::env(SPINE_FIRST_CHAIN) + $::env(SCAN_CHAINS)} {incr chain} {
  lappend scan_in  scan_in\[$chain\]
  lappend scan_out scan_out\[$chain\]
}

set lengths [stitch_scan_chains $scan_in $scan_out 5.4 1]
puts "stitch: [llength $lengths] spine chains of [join $lengths {, }] flops"

estimate_parasitics -placement
