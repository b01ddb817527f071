# =============================================================================
# cut_rail.tcl : a bad input for rail_vias.tcl
# =============================================================================
# Reads NETTLE_RAIL_DB, takes away every via that stands on the VDD rail
# nearest the die's middle, and writes the result to NETTLE_RAIL_BAD. The
# rail then reaches the grid nowhere, and rail_vias.tcl must fail on it.
read_db $::env(NETTLE_RAIL_DB)
set block [ord::get_db_block]
set net   [$block findNet VDD]
set die   [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set target ""
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$target eq "" || abs($y - $middle) < abs($target - $middle)} {
                set target $y
            }
        }
    }
}
set cut 0
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] && ([$box yMin] + [$box yMax]) / 2 == $target} {
            odb::dbSBox_destroy $box
            incr cut
        }
    }
}
puts [format "cut_rail: %d vias taken off the VDD rail at y = %.3f um" $cut [expr {$target / double([$block getDbUnitsPerMicron])}]]
write_db $::env(NETTLE_RAIL_BAD)
