# =============================================================================
# shrink_core.tcl : floorplan database with a smaller core
# =============================================================================
# Removes the upper tenth of the rows of SHRINK_DB and writes SHRINK_OUT. The
# cells and macros stay, so utilization rises by about a ninth.

read_db $::env(SHRINK_DB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set cut   [expr {[$core yMax] - [$core dy] / 10}]

set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $cut} {
        odb::dbRow_destroy $row
        incr removed
    }
}

# The core is stored in the database apart from the rows, so it is cut too.
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $cut]
puts "shrink_core: $removed rows above y = [expr {$cut / double([$block getDbUnitsPerMicron])}] um removed"
write_db $::env(SHRINK_OUT)
