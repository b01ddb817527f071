# =============================================================================
# port_flops.tcl : port registers held beside their pins
# =============================================================================
# PRE_GLOBAL_PLACE_TCL hook, after pin placement. A register that takes an
# input port or drives an output port, through buffers only, is put just
# inside the core beside its pin and held there through global placement;
# place_release.tcl lets detailed placement legalize it. Without this
# the placer pulls port registers towards their logic, and the path between
# pin and register spends the budget that the port leaves inside.

set block [ord::get_db_block]
set ::port_inset [expr {int(1.5 * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set ::port_core $core

proc is_register {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# registers whose D a net reaches through repeaters
proc registers_after {net depth} {
    set found {}
    if {$net eq "NULL" || $depth > 4} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            lappend found {*}[registers_after [repeater_output $inst] [expr {$depth + 1}]]
        }
    }
    return $found
}

# the register that drives a net through repeaters
proc register_before {net depth} {
    if {$net eq "NULL" || $depth > 4} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            return $inst
        }
        if {[is_repeater $inst]} {
            return [register_before [[$inst findITerm A] getNet] [expr {$depth + 1}]]
        }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Slots beside the pins
# -----------------------------------------------------------------------------
# Pins stand closer than a register is long, so registers beside one stretch
# of edge are stacked inwards in columns, one register a slot, keeping the
# placer's density below one where they stand.
set ::port_slots [dict create]

proc nearest_side {x y core} {
    set distances [list \
        west  [expr {$x - [$core xMin]}] east  [expr {[$core xMax] - $x}] \
        south [expr {$y - [$core yMin]}] north [expr {[$core yMax] - $y}]]
    set best west
    foreach {side distance} $distances {
        if {$distance < [dict get $distances $best]} {
            set best $side
        }
    }
    return $best
}

proc next_slot {side x y register} {
    set core $::port_core
    set master [$register getMaster]
    set along  [expr {$side in {west east} ? [$master getHeight] : [$master getWidth]}]
    set depth  [expr {$side in {west east} ? [$master getWidth] : [$master getHeight]}]
    set key    [list $side [expr {($side in {west east} ? $y : $x) / (2 * $along)}]]
    set column [expr {[dict exists $::port_slots $key] ? [dict get $::port_slots $key] : 0}]
    dict set ::port_slots $key [expr {$column + 1}]
    set offset [expr {$::port_inset + $column * int($depth * 1.5)}]
    switch $side {
        west  { set x [expr {[$core xMin] + $offset}] }
        east  { set x [expr {[$core xMax] - $offset - [$master getWidth]}] }
        south { set y [expr {[$core yMin] + $offset}] }
        north { set y [expr {[$core yMax] - $offset - [$master getHeight]}] }
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    return [list $x $y]
}

# -----------------------------------------------------------------------------
# Registers by pin
# -----------------------------------------------------------------------------
# Clock, scan and supply pins are left out, and so is a pin whose net fans
# out to more than four registers (a broadcast enable is placed by its loads).
set held 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[regexp {^(clk|apb_clk|scan_)} [$port getName]]} {
        continue
    }
    if {[$port getIoType] eq "INPUT"} {
        set registers [lsort -unique [registers_after $net 0]]
    } else {
        set registers [register_before $net 0]
    }
    if {![llength $registers] || [llength $registers] > 4} {
        continue
    }

    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [nearest_side $x $y $core]
    foreach register $registers {
        if {[$register getPlacementStatus] eq "FIRM"} {
            continue
        }
        lassign [next_slot $side $x $y $register] slot_x slot_y
        $register setLocation $slot_x $slot_y
        $register setPlacementStatus FIRM
        incr held
    }
}
puts "port_flops: $held port registers held beside their pins"
if {!$held} {
    utl::error FLW 951 "port_flops: no port register found"
}

if {[info exists ::env(NETTLE_HOLD_TCL)] && $::env(NETTLE_HOLD_TCL) ne ""} {
    source $::env(NETTLE_HOLD_TCL)
}
