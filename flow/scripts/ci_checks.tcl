# =============================================================================
# ci_checks.tcl : constraints, macros and supplies after global placement
# =============================================================================
# Run by 'make run' of ORFS on 3_3_place_gp.odb. Each section starts with a
# '== ' title; flow/scripts/ci_verdict.sh fails on a missing title or on the
# tool's own messages beneath one.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
puts "== sdc $::env(NETTLE_SDC)"
read_sdc $::env(NETTLE_SDC)
source $::env(LAYER_PARASITICS_FILE)

puts "== check_setup"
check_setup -verbose

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Cells are legalised in this session only, so that the placer's own check
# judges macros and cells together.
puts "== placement"
detailed_placement
if {[catch {check_placement -verbose} message]} {
    puts "check_placement: $message"
}
write_def $::env(RESULTS_DIR)/3_9_ci_legal.def

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
foreach net {VDD VSS} {
    puts "== supply $net"
    if {[catch {check_power_grid -net $net} message]} {
        puts "check_power_grid: $message"
    }
}

puts "== end"
