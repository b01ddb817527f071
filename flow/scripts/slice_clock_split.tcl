# =============================================================================
# slice_clock_split.tcl : clock leaves with slow far sinks split at global route
# =============================================================================
# POST_GLOBAL_ROUTE_TCL hook of the slice, after the flow's repair at global
# route. Some leaf nets of the gated trees run 50 um or more over thin
# layers: in S18 a leaf of the link input's beat registers spans 57 by 38 um
# from a buffer at one end, and 58 clock pins read up to 193.8 ps of slew at
# the typical corner at sign-off, against 60 ps. The placement estimate of
# the tree database reads that pin at 87.5 ps at the slow corner, and the
# global routes at 190.9 ps, so the leaves are judged here, on the global
# routes' parasitics, before the detailed route.
#
# Each leaf net with sinks over NETTLE_CLOCK_SPLIT_PS (slow corner) gets a
# buffer of its own at the centre of those sinks, which then hang on it; the
# rule is that of the post-route ECO stage (slice_eco.tcl), whose threshold
# of 70 ps left 6 pins over the limit in S17F (95.2 ps at the typical
# corner), hence a lower one here. The new cells are legalized and their
# nets routed globally. The flow's repair does not run again: called here,
# after the incremental route, it stopped at once with EST-0104 (run S19d),
# so the split sinks, clocked a buffer later, are judged at sign-off.

# Off unless NETTLE_CLOCK_SPLIT is set: trial S19e took it through global
# route only, and its detailed route is still to be run.
if {![info exists ::env(NETTLE_CLOCK_SPLIT)] || !$::env(NETTLE_CLOCK_SPLIT)} {
    puts "clock_split: off (NETTLE_CLOCK_SPLIT)"
    return
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set split_threshold [expr {[env_var_or_empty NETTLE_CLOCK_SPLIT_PS] eq "" ? 55.0 : $::env(NETTLE_CLOCK_SPLIT_PS)}]
set split_cell [expr {[env_var_or_empty NETTLE_CLOCK_SPLIT_BUFFER] eq "" ? "BUFx8_ASAP7_75t_R" : $::env(NETTLE_CLOCK_SPLIT_BUFFER)}]
set split_master [[ord::get_db] findMaster $split_cell]
if {$split_master eq "NULL"} {
    utl::error FLW 985 "clock_split: no cell $split_cell"
}

proc clock_split_slow_sinks {threshold} {
    set slow [dict create]
    set worst 0.0
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $threshold} {
            dict lappend slow [sta::sta_to_db_net [get_nets -of_objects $pin]] [sta::sta_to_db_pin $pin]
        }
    }
    return [list $slow $worst]
}

estimate_parasitics -global_routing
lassign [clock_split_slow_sinks $split_threshold] slow_sinks worst_before
set pins_before 0
dict for {net iterms} $slow_sinks {
    incr pins_before [llength $iterms]
}
puts [format "clock_split: before: %d clock pins on %d nets over %.0f ps at the slow corner, worst %.1f ps" \
    $pins_before [dict size $slow_sinks] $split_threshold $worst_before]

# The incremental route goes past grt_allow_congestion.tcl, which leaves
# out the flow's own incremental calls when nothing was repaired.
set split_route [expr {[info commands ::nettle_stock_global_route] ne "" ? "::nettle_stock_global_route" : "global_route"}]
set split_congestion [expr {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0 ? "-allow_congestion" : ""}]

if {[dict size $slow_sinks]} {
    $split_route -start_incremental
    set split 0
    dict for {net iterms} $slow_sinks {
        set cx 0.0
        set cy 0.0
        foreach iterm $iterms {
            set box [[$iterm getInst] getBBox]
            set cx [expr {$cx + ([$box xMin] + [$box xMax]) / 2.0}]
            set cy [expr {$cy + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set x [expr {round($cx / [llength $iterms])}]
        set y [expr {round($cy / [llength $iterms])}]
        set buffer [odb::dbInst_create $block $split_master clock_split_$split]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block clock_split_net_$split]
        $new_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $new_net
        }
        puts [format "clock_split %d: %s, %d sinks, buffer at %.1f %.1f" \
            $split [$net getName] [llength $iterms] [expr {$x / double($units)}] [expr {$y / double($units)}]]
        incr split
    }
    global_connect
    detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
    $split_route -end_incremental {*}$split_congestion
    estimate_parasitics -global_routing

    lassign [clock_split_slow_sinks $split_threshold] after_sinks worst_after
    set pins_after 0
    dict for {net iterms} $after_sinks {
        incr pins_after [llength $iterms]
    }
    puts [format "clock_split: after %d buffers: %d clock pins over %.0f ps, worst %.1f ps" \
        $split $pins_after $split_threshold $worst_after]

    check_placement -verbose
    report_worst_slack -max
    report_worst_slack -min
}
