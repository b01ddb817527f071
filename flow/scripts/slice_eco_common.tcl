# =============================================================================
# slice_eco_common.tcl : procedures of the post-route ECO (slice; top by eco-top)
# =============================================================================
# Sourced by slice_eco.tcl (repair) and slice_eco_route.tcl (route).
source $::env(SCRIPTS_DIR)/load.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set ::eco_times {}
set ::eco_lines {}

proc timed {label body} {
    set start [clock milliseconds]
    uplevel 1 $body
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    lappend ::eco_times [list $label $seconds]
    puts [format "slice_eco: %s took %.1f s" $label $seconds]
}

proc note {line} {
    puts "slice_eco: $line"
    lappend ::eco_lines $line
}

proc count_lines {file pattern} {
    set count 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp -- $pattern $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

# Worst slack, failing endpoints and limit misses at each corner.
proc report_corners {label} {
    foreach corner $::env(CORNERS) {
        set scene  [sta::find_scene $corner]
        set prefix $::env(REPORTS_DIR)/5_2_eco_${label}_$corner
        report_checks -scenes $corner -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} \
            > $prefix.setup.rpt
        report_checks -scenes $corner -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} \
            > $prefix.hold.rpt
        report_checks -scenes $corner -path_delay max -slack_max 0 -group_path_count 100000 -format end \
            > $prefix.setup_end.rpt
        report_checks -scenes $corner -path_delay min -slack_max 0 -group_path_count 100000 -format end \
            > $prefix.hold_end.rpt
        report_check_types -scenes $corner -max_slew -violators > $prefix.slew.rpt
        report_check_types -scenes $corner -max_capacitance -violators > $prefix.cap.rpt
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
        set hold  [expr {[sta::worst_slack_scene $scene min] * 1e12}]
        set tns   [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
        note [format "%-6s %-2s setup %8.1f ps (%d endpoints, TNS %.1f ps)  hold %7.1f ps (%d endpoints)  slew misses %d  cap misses %d" \
            $label $corner $setup [count_lines $prefix.setup_end.rpt VIOLATED] $tns \
            $hold [count_lines $prefix.hold_end.rpt VIOLATED] \
            [count_lines $prefix.slew.rpt VIOLATED] [count_lines $prefix.cap.rpt VIOLATED]]
    }
}

# One OpenRCX set serves both corners, read into each as its own SPEF, since
# a single read left the fast corner's hold a few ps off sign-off's.
proc extract_routed {spef} {
    if {![info exists ::rcx_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::rcx_corner_defined 1
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc signal_net {net} {
    return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# The stage's notes and step times, written at its end.
proc write_eco_report {file} {
    set channel [open $file w]
    foreach line $::eco_lines {
        puts $channel $line
    }
    foreach entry $::eco_times {
        puts $channel [format "time   %-20s %8.1f s" {*}$entry]
    }
    close $channel
}

# The session's constraints on a loaded database. A level whose global
# route needs its own hook (the top's layers and vias, top_grt_layers.tcl)
# names it by NETTLE_ECO_GRT_HOOK = 1, and the hook is sourced as the
# flow's global route sources it. The hook may set the hold margin of the
# flow's repair; NETTLE_ECO_HOLD_MARGIN, where set, is the ECO's own.
proc eco_constraints {} {
    source $::env(FASTROUTE_TCL)
    if {[env_var_equals NETTLE_ECO_GRT_HOOK 1]} {
        if {![env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
            utl::error FLW 979 "slice_eco: NETTLE_ECO_GRT_HOOK is 1 and PRE_GLOBAL_ROUTE_TCL is not set"
        }
        source $::env(PRE_GLOBAL_ROUTE_TCL)
    }
    if {[env_var_exists_and_non_empty NETTLE_ECO_HOLD_MARGIN]} {
        set ::env(HOLD_SLACK_MARGIN) $::env(NETTLE_ECO_HOLD_MARGIN)
    }
    set ::clock_tree_built 1
    source $::env(NETTLE_SDC)
    set_propagated_clock [all_clocks]
    if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
        set_dont_use $::env(DONT_USE_CELLS)
    }
}

