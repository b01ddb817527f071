# =============================================================================
# top_holds.tcl : top registers held between their logic and their slice
# =============================================================================
# Sourced by port_flops.tcl at the top, before global placement; registers
# held here are released with the port registers by place_release.tcl.

source $::env(OBJECTS_DIR)/top_plan.tcl

proc microns {value} {
    return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# -----------------------------------------------------------------------------
# Registers held on the way
# -----------------------------------------------------------------------------
# A register whose logic sits at one end of a long wire and whose load sits
# at the other is held for global placement in the channel halfway between,
# in the column of its slice pin. The link request ready of slice k comes
# from the merger's credit logic in the north region and is used by the
# slice in the cycle it arrives. The core reset register feeds a local reset
# register in every region, so it stands at the centre of the die.
proc channel_y {channel} {
    set slice_height [expr {[[[[ord::get_db_block] findInst [dict get $::top_slices 0]] getMaster] getHeight] \
        / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$channel < 8} {
        return [expr {[lindex [dict get $::plan_slots slice$channel] 1] - $::top_channel / 2.0}]
    }
    return [expr {[lindex [dict get $::plan_slots slice7] 1] + $slice_height + $::top_channel / 2.0}]
}

proc hold_at {prefix x y} {
    set block [ord::get_db_block]
    set held 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            $inst setLocation [microns $x] [microns $y]
            $inst setPlacementStatus FIRM
            incr held
        }
    }
    if {!$held} {
        utl::error FLW 944 "top_holds: no register matches $prefix"
    }
}

set block [ord::get_db_block]
set slices [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "l2_slice" && [regexp {\[([0-9]+)\\?\]} [$inst getName] -> number]} {
        dict set slices $number [$inst getName]
    }
}
set ::top_slices $slices
set ::top_channel [expr {[lindex [dict get $::plan_slots slice1] 1] - [lindex [dict get $::plan_slots slice0] 1] \
    - [[[$block findInst [dict get $slices 0]] getMaster] getHeight] / double([$block getDbUnitsPerMicron])}]
dict for {number name} $slices {
    set pin [[$block findInst $name] findITerm lnk_req_ready]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set channel [expr {min(8, ($number + 10) / 2)}]
    hold_at "u_link_agent.u_request.slice_ready\\\[$number\\\]" $x [channel_y $channel]
}
lassign [dict get $::plan_regions north] x0 north_y0 x1
hold_at u_reset_sync.u_core_reset. [expr {($x0 + $x1) / 2.0}] [channel_y 4]
puts "top_holds: link request readies and the core reset register held on the way"

