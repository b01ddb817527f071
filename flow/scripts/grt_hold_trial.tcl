# =============================================================================
# grt_hold_trial.tcl : hold and setup of the clock-tree database at global route
# =============================================================================
# Run by 'make run' of ORFS. Routes the clock-tree database globally (five
# rounds, overflow allowed) and times it with global-route parasitics and
# no repair, so that two trees can be compared before the hours of repair.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
global_route -congestion_iterations 5 -allow_congestion
estimate_parasitics -global_routing

set failing 0
foreach pin [get_pins -of_objects [all_registers] -filter "direction==input"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < 0} {
        incr failing
    }
}
puts [format "grt_hold_trial: hold %.1f ps, setup %.1f ps, %d register inputs failing hold" \
    [sta::worst_slack -min] [sta::worst_slack -max] $failing]
report_checks -path_delay min -format full_clock_expanded -digits 1
