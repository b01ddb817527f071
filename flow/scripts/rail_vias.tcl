# =============================================================================
# rail_vias.tcl : every standard-cell rail reaches the grid within a distance
# =============================================================================
# Reads NETTLE_RAIL_DB and, for VDD and VSS, each M2 rail (a special wire
# that follows the rows) and the via stacks that stand on it. A rail whose
# longest run without a via, counted from either end, exceeds
# NETTLE_RAIL_GAP_UM (30 um unless set) is a miss, since its cells draw
# their current along 18 nm of M1 and M2 from the nearest stack. The check
# fails on any miss, on a database without rails, and on a missing net.
#
# T18's floorplan had 9 such rails, each 378 um without a via, at the edges
# of the channels between slices; they held T18's worst IR nodes.

set db_file $::env(NETTLE_RAIL_DB)
set limit [expr {[info exists ::env(NETTLE_RAIL_GAP_UM)] ? $::env(NETTLE_RAIL_GAP_UM) : 30.0}]
read_db $db_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set misses 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "rail_vias: FAIL no net $name in $db_file"
        exit 1
    }
    # rails by their centre line, vias by the centre line they stand on
    set rails [dict create]
    set vias  [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box isVia]} {
                # a stack's cuts on a rail are lower than a row; the M1 to M2
                # arrays that run the rail's whole length join no strap
                if {[$box yMax] - [$box yMin] < 0.1 * $units && [$box xMax] - [$box xMin] < 1.0 * $units} {
                    dict lappend vias $y [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            } elseif {[[$box getTechLayer] getName] eq "M2"} {
                dict lappend rails $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    if {![dict size $rails]} {
        puts "rail_vias: FAIL no M2 rail on $name in $db_file"
        exit 1
    }
    set worst 0
    dict for {y segments} $rails {
        set xs [expr {[dict exists $vias $y] ? [lsort -integer -unique [dict get $vias $y]] : {}}]
        foreach segment $segments {
            lassign $segment x_min x_max
            set last $x_min
            set gap 0
            foreach x $xs {
                if {$x >= $x_min && $x <= $x_max} {
                    set gap [expr {max($gap, $x - $last)}]
                    set last $x
                }
            }
            set gap [expr {max($gap, $x_max - $last)}]
            set worst [expr {max($worst, $gap)}]
            if {$gap > $limit * $units} {
                incr misses
                puts [format "rail_vias: %s rail at y = %.3f um, x = %.3f to %.3f um: %.1f um without a via" \
                    $name [expr {$y / double($units)}] [expr {$x_min / double($units)}] \
                    [expr {$x_max / double($units)}] [expr {$gap / double($units)}]]
            }
        }
    }
    puts [format "rail_vias: %s: %d rails, longest run without a via %.1f um" $name [dict size $rails] [expr {$worst / double($units)}]]
}
if {$misses} {
    puts "rail_vias: FAIL $misses rails run more than $limit um without a via"
    exit 1
}
puts "rail_vias: PASS every rail has a via at least every $limit um"
