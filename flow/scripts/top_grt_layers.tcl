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
# The global router halves a "transition layer" over every macro obstruction
# on the layer below it, to leave room for fat vias. It counts a layer as one
# when the M-layer box of the first via above it (VIA78 for M7, 0.054 um)
# exceeds 0.8 of its track pitch (0.064 um). M7 therefore lost half its
# tracks over every slice, whose M6 is one obstruction, although no top via
# lands on the slices' M6: over slice 7 the link buses then filled M7 and the
# router laid the rest on the slices' blocked M3, 7,020 of T16's overflow of
# 7,654 (run T18's trial, runs/top_route_pins.rst section 9). The router
# takes those vias from the OR_DEFAULT property when any via has it, so for
# the route each other layer's first via gets the property and M7's does
# not; the properties are removed again afterwards, so that nothing else
# reads them. The trial with this gave an overflow of 1,110, none on M3, M5
# or M7, against 7,629 without it.
proc ::nettle_tag_default_vias {} {
    set tech [ord::get_db_tech]
    set tagged {}
    foreach name {VIA12 VIA23 VIA34 VIA45 VIA56 VIA67 VIA89} {
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
            utl::error FLW 956 "top_grt_layers: no via $name"
        }
        lappend tagged [odb::dbStringProperty_create $via OR_DEFAULT 1]
    }
    return $tagged
}

if {[info commands ::nettle_stock_global_route] eq ""} {
    rename ::global_route ::nettle_stock_global_route
    proc ::global_route {args} {
        set incremental [expr {[lsearch -exact $args -start_incremental] >= 0 || [lsearch -exact $args -end_incremental] >= 0}]
        set congestion [expr {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0}]
        # With no repair at global route and no power recovery, nothing
        # changes between the flow's incremental calls. An incremental route
        # that ends with overflow leaves no routes for the parasitics that
        # follow (EST-0005, run T14), so those calls are left out.
        if {$congestion && $incremental && [env_var_equals SKIP_INCREMENTAL_REPAIR 1] && (![info exists ::env(RECOVER_POWER)] || $::env(RECOVER_POWER) == 0)} {
            utl::info FLW 955 "top_grt_layers: global_route $args left out, nothing changed since the route"
            return
        }
        if {$congestion && [lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0} {
            lappend args -allow_congestion
        }
        set tagged [::nettle_tag_default_vias]
        utl::info FLW 957 "top_grt_layers: OR_DEFAULT on [llength $tagged] vias, none with M7 below, for this route"
        set failed [catch {uplevel 1 [list ::nettle_stock_global_route {*}$args]} message options]
        foreach property $tagged {
            odb::dbProperty_destroy $property
        }
        if {$failed} {
            return -options $options $message
        }
    }
}

# The repair after the global route keeps its own hold margin,
# NETTLE_GRT_HOLD_MARGIN, in place of the tree's HOLD_SLACK_MARGIN. The
# flow's procedure reads the margin when it is called, after this hook.
if {[info exists ::env(NETTLE_GRT_HOLD_MARGIN)] && $::env(NETTLE_GRT_HOLD_MARGIN) ne ""} {
    set ::env(HOLD_SLACK_MARGIN) $::env(NETTLE_GRT_HOLD_MARGIN)
    puts "top_grt_layers: hold margin of the repair at global route $::env(HOLD_SLACK_MARGIN) ps"
}
