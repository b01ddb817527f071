# =============================================================================
# grt_trial.tcl : global route of the clock-tree database, overflow allowed
# =============================================================================
# Run by 'make run' of ORFS. The flow's own global route keeps removing
# overflow for hours on a design that cannot route, so this one stops after
# the first pass and keeps the result for the congestion map. The layer
# adjustments are those that the floorplan stored in the database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set trial $::env(NETTLE_GRT_TRIAL)

# link buses spread over the slices' width
if {$trial eq "buses"} {
    source $::env(NETTLE_ROOT)/flow/scripts/top_link_buses.tcl
    detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
    check_placement
}

# The router closes its top layer over a macro, so M8 is named the top layer
# and given no capacity, which leaves M7 open over the slices.
if {$trial in {m8 buses}} {
    set_routing_layers -signal M2-M8 -clock M4-M7
    set_global_routing_layer_adjustment M8 1.0
}

global_route -allow_congestion -congestion_iterations 0 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_trial_$trial.rpt
write_db $::env(RESULTS_DIR)/5_1_grt_trial_$trial.odb
