# =============================================================================
# slice_gate_lift.tcl : clock gates moved up the register tree
# =============================================================================
# Sourced by post_cts.tcl in the slice. The tree builder hangs each clock gate
# on a leaf of the registers' tree, and the gate's own tree comes on top, so
# gated registers are clocked later than free ones. In run S10 that lateness
# cost about twelve hold buffers a bit on every path from a free register into
# a gated one (the link input registers into the grant beat registers). Each
# gate's clock pin is moved to the ancestor of its leaf net whose arrival is
# nearest to the pin's own arrival less the gate's lateness.

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

proc lift_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# nearest clock gate above a register, through buffers only
proc lift_gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 48 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set inst [lift_driver $net]
        if {$inst eq ""} {
            return ""
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc lift_mean {times} {
    return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

proc lift_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Arrival of every register clock pin, by gate
proc lift_groups {} {
    set groups [dict create]
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction==input"] {
        if {[get_property $pin is_clock] ne "1"} {
            continue
        }
        set time [get_property $pin arrival_max_rise]
        if {$time eq "" || $time eq "INF"} {
            continue
        }
        set gate [lift_gate_of [sta::sta_to_db_pin $pin]]
        dict lappend groups [expr {$gate eq "" ? "" : [$gate getName]}] $time
    }
    return $groups
}

proc lift_report {label groups} {
    set free [lift_mean [dict get $groups ""]]
    set latest 0.0
    set sum 0.0
    set count 0
    dict for {gate times} $groups {
        if {$gate eq ""} {
            continue
        }
        set lateness [expr {[lift_mean $times] - $free}]
        set latest [expr {max($latest, $lateness)}]
        set sum [expr {$sum + $lateness}]
        incr count
    }
    puts [format "gate_lift: %s free registers %.1f ps, %d gates %.1f ps later on average, %.1f ps at most" \
        $label $free $count [expr {$count ? $sum / $count : 0.0}] $latest]
    return $free
}

set groups [lift_groups]
if {![dict exists $groups ""]} {
    utl::error FLW 971 "gate_lift: no free register found"
}
set free [lift_report before $groups]

# Move each gate whose registers come later than the free mean
set moved 0
dict for {gate_name times} $groups {
    if {$gate_name eq ""} {
        continue
    }
    set lateness [expr {[lift_mean $times] - $free}]
    if {$lateness < 20.0} {
        continue
    }
    set gate  [$block findInst $gate_name]
    set clock [$gate findITerm CLK]
    set net   [$clock getNet]
    set now   [lift_arrival "$gate_name/CLK"]
    set target [expr {$now - $lateness}]

    # ancestors of the leaf net through clock buffers, up to the clock port
    set best $net
    set best_error $lateness
    set ancestor $net
    for {set depth 0} {$depth < 32} {incr depth} {
        set buffer [lift_driver $ancestor]
        if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
            break
        }
        set ancestor [[$buffer findITerm A] getNet]
        set time [lift_arrival "[$buffer getName]/A"]
        set error [expr {abs($time - $target)}]
        if {$error < $best_error} {
            set best $ancestor
            set best_error $error
        }
    }
    if {$best ne $net} {
        $clock disconnect
        $clock connect $best
        incr moved
    }
}

estimate_parasitics -placement
lift_report after [lift_groups]
puts "gate_lift: $moved clock gates moved up the tree"
