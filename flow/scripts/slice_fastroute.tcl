# =============================================================================
# slice_fastroute.tcl : slice routing layers and their global-route margins
# =============================================================================
# FASTROUTE_TCL of l2_slice. With the platform's 25% margin on every layer,
# global routing of run S5 kept 41,596 overflowed edges at its first pass
# and did not converge in 60 rounds: horizontal traffic crosses the upright
# data macros on M6 alone, and M4 fills where the logic regions meet the
# macros' pin edges. M4 keeps 5%, M6 4% and the other layers 12%. Run S20
# ended its 30 rounds at an overflow of 9 on M2, M5 and M6 in two gcells by
# the south edge with 5% on M6 and 15% on the others.
set_global_routing_layer_adjustment M2 0.12
set_global_routing_layer_adjustment M3 0.12
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.12
set_global_routing_layer_adjustment M6 0.04

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
