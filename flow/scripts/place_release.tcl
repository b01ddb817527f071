# =============================================================================
# place_release.tcl : fences released, chains stitched after global placement
# =============================================================================
# POST_GLOBAL_PLACE_TCL hook. Registers held by port_flops.tcl are standard
# cells marked FIRM, and go back to detailed placement; macros and hardened
# blocks keep their status. The top's fences served global placement only.
# The scan chains are stitched here, on the final global placement, so that
# the port registers held at the pins take their place in the chain order.

set block [ord::get_db_block]

set released 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "place_release: $released port registers released"

set fences 0
foreach group [$block getGroups] {
    if {[$group getRegion] ne "NULL"} {
        odb::dbGroup_destroy $group
    }
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
    incr fences
}
puts "place_release: $fences fences removed"

source $::env(NETTLE_ROOT)/flow/scripts/scan_stitch.tcl

# At the top, the link buses get their own repeaters across the slices' width.
if {[info exists ::env(NETTLE_LINK_BUSES)] && $::env(NETTLE_LINK_BUSES)} {
    source $::env(NETTLE_ROOT)/flow/scripts/top_link_buses.tcl
}

# At the top, each link net gets a repeater in every channel it crosses.
if {[info exists ::env(NETTLE_LINK_REPEATERS)] && $::env(NETTLE_LINK_REPEATERS)} {
    source $::env(NETTLE_ROOT)/flow/scripts/top_link_repeaters.tcl
    if {[info exists ::env(NETTLE_CROSSING_REGS)]} {
        source $::env(NETTLE_ROOT)/flow/scripts/top_crossing_repeaters.tcl
    }
}
