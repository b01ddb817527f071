# =============================================================================
# grt_trial.tcl : global route of the clock-tree database, overflow allowed
# =============================================================================
# Run by 'make run' of ORFS. The flow's own global route keeps removing
# overflow for hours on a design that cannot route, so this one stops after
# the first pass and keeps the result for the congestion map. The layer
# adjustments are those that the floorplan stored in the database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
global_route -allow_congestion -congestion_iterations 0 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_trial_congestion.rpt
write_db $::env(RESULTS_DIR)/5_1_grt_trial.odb
