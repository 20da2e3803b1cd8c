# ============================================================================
# route_setup.tcl
# Global-route layers and capacity of the top
# ============================================================================

# The global router blocks M7 over a bank when M7 is the highest signal
# layer: with M6 taken by the bank and nothing above in range, it counts
# the layer as unreachable (M7 resources 296,664 with M2-M7 in range,
# 649,248 with M8 added, read on the clock-tree database of run
# top_cts_07). M8 therefore enters the range with no capacity, so that
# nets may cross the banks on M7 and no signal is routed on M8, which
# carries power. detail_route.tcl takes the range back to M7.
set_routing_layers -signal M2-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8

# The platform derates every layer by a quarter. M2 keeps that for pin
# access. The router floors the derated capacity of each routing cell, so
# 0.05 on M7 took 18% of its tracks and 0.10 on M5 took 9% (run
# top_route_08). The top's wires above M2 pass over the banks, the channels
# and the spine, where there are few pins, so those layers are not derated.
# With M4 to M7 free and M3 at 0.05 the overflow after 30 rounds fell from
# 1,082 to 228 on the same database (top_route_07, top_route_09); what was
# left was short of vertical tracks at the spine's south mouth, where M3
# has the most, and was still falling at the 30th round (top_route_11).
set_global_routing_layer_adjustment M2    0.25
set_global_routing_layer_adjustment M3-M7 0.00
set_global_routing_layer_adjustment M8    1.00

# The clock tree's nets carry a non-default rule (double spacing). While the
# route overflows, the global router drops those rules one net at a time and
# restarts its overflow rounds after each (GRT-0273), which kept runs
# top_route_01 and top_route_04 in global routing for over 25 minutes. The
# rules are taken off until the route is clean.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "route setup: non-default rule taken off $ndr_nets nets"
