# =============================================================================
# slice_eco_route.tcl : detailed route of the slice's repaired database
# =============================================================================
# The second step of the ECO stage (slice_eco.tcl writes its input).
source $::env(NETTLE_ROOT)/flow/scripts/slice_eco_common.tcl

timed load {
    load_design 5_2_route_eco_placed.odb 5_1_grt.sdc
    eco_constraints
}
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# The incremental global route leaves guides on every net, and the detailed
# router then routes every net with guides again, over its own kept wires:
# in run S13E's first attempt, pass 0 stood at over a million violations
# half way through the slice, and with the kept nets' guides cleared it
# stood the same. The router is therefore given the whole slice again:
# every signal and clock wire is destroyed, every net keeps its guides, and
# the route runs the flow's own passes (DETAILED_ROUTE_END_ITERATION).
set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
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
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getGuides]]} {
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
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
        incr unguided
    }
}
note "wires destroyed on $cleared more nets for the full route; $unguided nets with pins have no guides"
if {$unguided} {
    error "slice_eco: $unguided nets have no guides for the detailed route"
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -output_drc $reports/5_2_eco_drc.rpt

# DRT-1231 (a pin without access point) can stop an ECO route on nets that
# were not touched. Their wires are destroyed as well and the route run again.
set attempt 1
while 1 {
    if {![catch {timed detailed_route_$attempt {detailed_route {*}$route_args}} message]} {
        break
    }
    if {![string match *1231* $message] || $attempt >= 3} {
        error $message
    }
    set count 0
    foreach word [regexp -all -inline {[^\s,;()]+} $message] {
        set net [$block findNet $word]
        if {$net eq "NULL" && [string match */* $word]} {
            set iterm [$block findITerm $word]
            if {$iterm ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    note "DRT-1231 in route $attempt: $count more wires destroyed"
    if {!$count} {
        error $message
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
