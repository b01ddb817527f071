# =============================================================================
# post_cts.tcl : port budgets against the built tree, then repair
# =============================================================================
# POST_CTS_TCL hook, with SKIP_CTS_REPAIR_TIMING set. Port delays count from
# the mean clock arrival, which exists only once the tree is built, so the
# SDC is read again before timing repair.

set ::clock_tree_built 1
source $::env(NETTLE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
