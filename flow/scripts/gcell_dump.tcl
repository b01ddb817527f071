# =============================================================================
# gcell_dump.tcl : global-route capacity and usage of every gcell
# =============================================================================
# Run as: openroad -exit gcell_dump.tcl, with NETTLE_GCELL_DB naming a
# database written after global routing, NETTLE_GCELL_LAYERS its signal
# layers and NETTLE_GCELL_OUT the text file.

read_db $::env(NETTLE_GCELL_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
    utl::error FLW 991 "gcell_dump: $::env(NETTLE_GCELL_DB) holds no gcell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]

set out [open $::env(NETTLE_GCELL_OUT) w]
puts $out "die [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
puts $out "grid_x [lmap x $xs { expr {$x / double($units)} }]"
puts $out "grid_y [lmap y $ys { expr {$y / double($units)} }]"

# macro outlines
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts $out [format "macro %s %.3f %.3f %.3f %.3f" [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

# usage counts blocked tracks, so a gcell under an obstruction reads full
foreach name $::env(NETTLE_GCELL_LAYERS) {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        utl::error FLW 992 "gcell_dump: no layer $name"
    }
    for {set i 0} {$i < [llength $xs]} {incr i} {
        for {set j 0} {$j < [llength $ys]} {incr j} {
            set capacity [$grid getCapacity $layer $i $j]
            set usage [$grid getUsage $layer $i $j]
            if {$capacity > 0 || $usage > 0} {
                puts $out "g [$layer getName] $i $j $capacity $usage"
            }
        }
    }
}
close $out
