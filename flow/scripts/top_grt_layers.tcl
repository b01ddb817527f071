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

# With -allow_congestion in GLOBAL_ROUTE_ARGS the first route may end with
# overflow, which the detailed router then clears. The flow's later
# incremental routes (after repair and power recovery) take no arguments
# from GLOBAL_ROUTE_ARGS and stop on GRT-0116 at the same overflow (run
# T13B), so they are given -allow_congestion as well.
#
# When the rounds end with overflow, the router takes the non-default rule
# off one clock net and starts a full set of rounds again (T14: GRT-0273 on
# clk_tap5_net after 15 rounds of about 4 minutes). With congestion allowed,
# the clock nets lose their rules before the route instead.
if {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    utl::info FLW 954 "top_grt_layers: non-default rules taken off $cleared nets"
}
if {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0 && [info commands ::nettle_stock_global_route] eq ""} {
    rename ::global_route ::nettle_stock_global_route
    proc ::global_route {args} {
        set incremental [expr {[lsearch -exact $args -start_incremental] >= 0 || [lsearch -exact $args -end_incremental] >= 0}]
        # With no repair at global route and no power recovery, nothing
        # changes between the flow's incremental calls. An incremental route
        # that ends with overflow leaves no routes for the parasitics that
        # follow (EST-0005, run T14), so those calls are left out.
        if {$incremental && [env_var_equals SKIP_INCREMENTAL_REPAIR 1] && (![info exists ::env(RECOVER_POWER)] || $::env(RECOVER_POWER) == 0)} {
            utl::info FLW 955 "top_grt_layers: global_route $args left out, nothing changed since the route"
            return
        }
        if {[lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::nettle_stock_global_route {*}$args]
    }
}
