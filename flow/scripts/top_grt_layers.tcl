# =============================================================================
# top_grt_layers.tcl : top's global-route layers, M7 open over the slices
# =============================================================================
# PRE_GLOBAL_ROUTE_TCL hook of nettle_l2. The global router closes its top
# layer over a macro, so with M7 on top no net could cross a slice (design
# review F3). M8 is named the top layer with no capacity, so that no signal
# uses it, and the detailed route is held to M7 (DETAILED_ROUTE_ARGS). M7
# carries only the long buses and the trunk, so it loses the stock 25%.
set_routing_layers -signal M2-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M7
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M7 0.0
