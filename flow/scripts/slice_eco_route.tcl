# =============================================================================
# slice_eco_route.tcl : detailed route of a repaired database (slice; top by eco-top)
# =============================================================================
# The third step of the ECO stage (slice_eco.tcl writes its input).
source $::env(NETTLE_ROOT)/flow/scripts/slice_eco_common.tcl

timed load {
    load_design 5_2_route_eco_placed.odb 5_1_grt.sdc
    eco_constraints
}
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# Two ways to route the repaired slice (NETTLE_ECO_ROUTE):
#
# full (the default): every signal and clock wire is destroyed, every net
# keeps its guides, and the route runs the flow's own passes
# (DETAILED_ROUTE_END_ITERATION). S17F: 2 hours 25 minutes, 5 markers, but
# every net moved and the repair's margins were lost (setup -56.2 ps at SS,
# hold -42.9 ps at FF, extracted).
#
# incremental: only the nets that the repair changed have no wires, and
# every other net keeps its detailed wires, patch wires included (neither
# step extracts on the database it writes). On S18's routed slice (2,109
# nets without wires) the router still worked the whole slice in every
# pass, three times stopped on DRT-1231 at untouched pins beside new cells,
# and ended its last passes at 8,229 violations with setup -48.7 ps at SS
# and hold -50.2 ps at FF (extracted). Neither way closes the slice.
set route_mode [expr {[env_var_or_empty NETTLE_ECO_ROUTE] eq "" ? "full" : $::env(NETTLE_ECO_ROUTE)}]
if {$route_mode eq "full"} {
    set cleared 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    note "full route: wires destroyed on $cleared more nets"
} elseif {$route_mode ne "incremental"} {
    error "slice_eco: NETTLE_ECO_ROUTE is '$route_mode': full or incremental"
}
set unwired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unwired
    }
}
note "$route_mode route: nets without wires before the route: $unwired"
if {!$unwired} {
    error "slice_eco: no net to route; the repair step changed nothing"
}

# The incremental global route leaves local nets, whose pins share a gcell,
# without guides (S17E: five of the split clock leaves, a buffer beside its
# only register). Each such net gets guides over its pins' box, 2 um wider
# on each side, on M1 to M5, which the detailed router then reads as for
# any other net.
set tech [ord::get_db_tech]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set local_guided 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getGuides]]} {
        continue
    }
    set x0 {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    if {$x0 eq "" || [llength [$net getBTerms]]} {
        continue
    }
    set rect [odb::Rect]
    $rect init [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
    foreach name {M1 M2 M3 M4 M5} {
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer $rect 0
    }
    note "guides made for local net [$net getName]"
    incr local_guided
}
note "local nets given guides: $local_guided"

set unguided 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
        incr unguided
    }
}
note "nets without wires and without guides: $unguided"
if {$unguided} {
    error "slice_eco: $unguided nets without wires have no guides for the detailed route"
}

# The arguments of the flow's detailed route: the level's own
# DETAILED_ROUTE_ARGS where it sets them (the top), else the flow's list.
# A level's PRE_DETAIL_ROUTE_TCL (the top's routing layers) is sourced as
# the flow sources it.
if {[env_var_exists_and_non_empty PRE_DETAIL_ROUTE_TCL]} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
} else {
    set route_args {}
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    lappend route_args -verbose 1
}
lappend route_args -output_drc $reports/5_2_eco_drc.rpt

# DRT-1231 (a pin without access point) can stop an ECO route on nets that
# were not touched (S18's ECO: a scan flop's SE pin beside new cells, nine
# minutes in). The router names the pin only in the log, not in the error,
# so the pins are read from this session's log; their nets' wires are
# destroyed as well, and the route run again, up to four times.
set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
set attempt 1
set seen_pins {}
while 1 {
    if {![catch {timed detailed_route_$attempt {detailed_route {*}$route_args}} message]} {
        break
    }
    if {![string match *1231* $message] || $attempt >= 4} {
        error $message
    }
    if {![file exists $log_file]} {
        error "slice_eco: DRT-1231, and no log $log_file to read the pin from"
    }
    set channel [open $log_file]
    set text [read $channel]
    close $channel
    set count 0
    foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        if {$pin in $seen_pins} {
            continue
        }
        lappend seen_pins $pin
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "slice_eco: DRT-1231 on $pin, whose instance is not in the design"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
            note "DRT-1231 in route $attempt on $pin: wire of [$net getName] destroyed"
        }
    }
    if {!$count} {
        error "slice_eco: DRT-1231 in route $attempt, and no new pin with a wired net in the log"
    }
    incr attempt
}

if {![design_is_routed]} {
    error "slice_eco: the design has unrouted nets"
}
set violations [count_lines $reports/5_2_eco_drc.rpt {^violation type}]
note "router violations after: $violations"

# The routed database is written before the extraction, which drops the
# router's patch wires: S17F wrote it after, and sign-off's routing check
# read 21,879 M2 and 1,960 M3 minimum-area misses on it, and its lvs check
# 8 M2 stubs that the GDS lacked.
write_db $results/5_2_route.odb

# -----------------------------------------------------------------------------
# Timing after
# -----------------------------------------------------------------------------
timed extract_after {
    extract_routed $results/5_2_route_eco.spef
}
timed report_after {
    report_corners after
}

write_eco_report $reports/5_2_eco_route.rpt
