# =============================================================================
# slice_fastroute.tcl : slice routing layers and their global-route margins
# =============================================================================
# FASTROUTE_TCL of l2_slice. With the platform's 25% margin on every layer,
# global routing of run S5 kept 41,596 overflowed edges at its first pass
# and did not converge in 60 rounds: horizontal traffic crosses the upright
# data macros on M6 alone, and M4 fills where the logic regions meet the
# macros' pin edges. M4 and M6 keep 5% and the other layers 15%, which left
# 9,434 at the first pass.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
