# =============================================================================
# write_views.tcl : one corner's timing view of a hardened level
# =============================================================================
# Run by 'make run' of ORFS with CORNERS naming a single corner, so that the
# view carries that corner's clock-to-output only. The committed SDC is read
# with NETTLE_VIEWS set, which leaves out the driving cells.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(NETTLE_VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}

# A database from before the clock tree keeps ideal clocks with no network
# latency. Propagated over the unbuilt tree, the single clock net puts some
# nanoseconds into every arc and into the view's clock tree path.
set tree_built [expr {[scan $stage %d] >= 4}]

set ::env(NETTLE_VIEWS) 1
set ::clock_tree_built $tree_built
read_sdc $::env(NETTLE_SDC)
if {$tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_latency 0 [all_clocks]
}

# write_timing_model adds the source latency to every arc
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $::env(CORNERS) $::env(NETTLE_VIEW_OUT)

# The view carries no limits on the level's pins. Inputs get the kit's slew
# limit of 320 ps, and outputs the 10 fF load that each level is closed
# against, so that the next level up buffers its long nets at the edge.
set out  $::env(NETTLE_VIEW_OUT)
set file [open $out]
set view [read $file]
close $file
regsub -all {direction : input;} $view "direction : input;\n      max_transition : 320;" view
regsub -all {direction : output;} $view "direction : output;\n      max_capacitance : 10;" view
set file [open $out w]
puts -nonewline $file $view
close $file

