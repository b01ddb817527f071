# =============================================================================
# grt_allow_congestion.tcl : incremental global routes keep the overflow
# =============================================================================
# PRE_GLOBAL_ROUTE_TCL hook of l2_slice. The flow's incremental routes after
# the repairs take no arguments from GLOBAL_ROUTE_ARGS, so with
# -allow_congestion there they would stop on GRT-0116 at the overflow that
# the first route kept. They get the flag as well, and the detailed router
# clears what is left.
if {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0
    && [info commands ::nettle_stock_global_route] eq ""} {
    rename ::global_route ::nettle_stock_global_route
    proc ::global_route {args} {
        # With no repair and no power recovery nothing changes between the
        # flow's incremental calls, and an incremental route that ends with
        # overflow leaves no routes for the parasitics that follow (EST-0005),
        # so those calls are left out.
        set incremental [expr {[lsearch -exact $args -start_incremental] >= 0 || [lsearch -exact $args -end_incremental] >= 0}]
        if {$incremental && [env_var_equals SKIP_INCREMENTAL_REPAIR 1] && (![info exists ::env(RECOVER_POWER)] || $::env(RECOVER_POWER) == 0)} {
            utl::info FLW 958 "grt_allow_congestion: global_route $args left out, nothing changed since the route"
            return
        }
        if {[lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::nettle_stock_global_route {*}$args]
    }
}
