# ============================================================================
# detail_route.tcl
# Routing layers and filler cells ahead of detailed routing
# ============================================================================

# Global routing had M8 in range at no capacity (route_setup.tcl). The
# detailed router keeps to M7, the top's highest signal layer.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Fill placed after routing can break spacing to the wires, so every row is
# filled here and the router sees the fill.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
