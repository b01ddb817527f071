# =============================================================================
# slice_eco_extract.tcl : parasitics of a routed database for the ECO (slice; top)
# =============================================================================
# The first step of the ECO stage. OpenRCX's extraction drops the router's
# patch wires from the database it reads (S17F: the route written after it
# read 21,879 M2 and 1,960 M3 minimum-area misses at sign-off), so it runs
# in a session of its own that writes no database. The repair step
# (slice_eco.tcl) reads the SPEF into each corner.
source $::env(NETTLE_ROOT)/flow/scripts/slice_eco_common.tcl

# The routed database is kept as the ECO's input, so a second run starts
# from the same layout and gives the same result.
set input 5_2_route_pre_eco.odb
if {![file exists $results/$input]} {
    file rename $results/5_2_route.odb $results/$input
}

timed load {
    load_design $input 5_1_grt.sdc
    eco_constraints
}
timed extract_before {
    extract_routed $results/5_2_route_pre_eco.spef
}
timed report_before {
    report_corners before
}
write_eco_report $reports/5_2_eco_extract.rpt
