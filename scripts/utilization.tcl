# =============================================================================
# utilization.tcl : cell and macro area over core area
# =============================================================================
# Counts every placed standard cell except taps, fillers, decaps and end caps,
# and every block macro, over the core area of the rows. With CHECK_TARGET set
# (percent) the figure is held to it within CHECK_TOLERANCE points, else it is
# reported. CHECK_DB is an odb, or a DEF read with CHECK_LEFS.

set path  $::env(CHECK_DB)
set label "utilization [file tail $path]:"

proc verdict {ok text} {
    puts "$::label [expr {$ok ? "PASS" : "FAIL"}], $text"
    exit [expr {$ok ? 0 : 1}]
}

if {![file exists $path]} {
    verdict 0 "the check could not run: missing $path"
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------
if {[string match *.def* $path]} {
    set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lef
    read_lef $platform/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef [glob -nocomplain $platform/fake*.lef] {
        read_lef $lef
    }
    if {[info exists ::env(CHECK_LEFS)]} {
        foreach lef $::env(CHECK_LEFS) {
            read_lef $lef
        }
    }
    read_def $path
} else {
    read_db $path
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    verdict 0 "the check could not run: no block in $path"
}

# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
# With CHECK_CELLS_DB, cells and macros are counted in that database (the
# synthesized netlist), so the figure is the plan's: the design as it enters
# the floorplan, before scan flops and taps are added.
set counted $block
if {[info exists ::env(CHECK_CELLS_DB)] && $::env(CHECK_CELLS_DB) ne ""} {
    if {![file exists $::env(CHECK_CELLS_DB)]} {
        verdict 0 "the check could not run: missing $::env(CHECK_CELLS_DB)"
    }
    set cells_db [odb::dbDatabase_create]
    odb::read_db $cells_db $::env(CHECK_CELLS_DB)
    set counted [[$cells_db getChip] getBlock]
}

set cell_area  0.0
set macro_area 0.0
set skipped    0
set skipped_area 0.0
foreach inst [$counted getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    set type [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        incr skipped
        set skipped_area [expr {$skipped_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$core_area <= 0} {
    verdict 0 "the check could not run: the block has no core rows"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figure [format "%.1f%% (cells %.0f um2 + macros %.0f um2 over core %.0f um2, %d taps and fillers of %.0f um2 not counted)" \
    $utilization $cell_area $macro_area $core_area $skipped $skipped_area]

if {[info exists ::env(CHECK_TARGET)] && $::env(CHECK_TARGET) ne ""} {
    set target    $::env(CHECK_TARGET)
    set tolerance $::env(CHECK_TOLERANCE)
    verdict [expr {abs($utilization - $target) <= $tolerance}] "$figure, target $target +- $tolerance"
}
verdict [expr {$utilization < 100.0}] "$figure, reported"
