# =============================================================================
# top_drt_layers.tcl : top's detailed route held to M7
# =============================================================================
# PRE_DETAIL_ROUTE_TCL hook of nettle_l2. The global route names M8 as its
# top layer with no capacity (top_grt_layers.tcl); the detailed router takes
# its layers from set_routing_layers, since its own -top_routing_layer is
# refused (DRT-0509), and is held to M7: M8 and M9 carry power only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
