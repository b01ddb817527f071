# =============================================================================
# post_cts.tcl : SRAMs on the register tree, port budgets, then repair
# =============================================================================
# POST_CTS_TCL hook, with SKIP_CTS_REPAIR_TIMING set.

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
# Each SRAM taken off by pre_cts.tcl gets a clock buffer of its own beside
# its clock pins, driven from the nearest leaf net of the register tree that
# no clock gate feeds, so it is clocked with the registers around it. An
# SRAM clock pin loads 25 fF; hung on a leaf net directly, two of them and
# up to 32 um of wire took the leaf's far registers to 154 ps of clock slew
# (run S10), against 60 ps.
set block [ord::get_db_block]

proc ungated_leaf {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers && [ungated_leaf $net]} {
        lappend leaves [list $inst $net]
    }
}
if {[info exists ::sram_clock_pins] && [llength $::sram_clock_pins] && ![llength $leaves]} {
    utl::error FLW 962 "post_cts: no ungated leaf of the register tree"
}

if {[info exists ::sram_clock_pins] && [llength $::sram_clock_pins]} {
    set buffer_master [[ord::get_db] findMaster $::env(NETTLE_SRAM_CLOCK_BUFFER)]
    if {$buffer_master eq "NULL"} {
        utl::error FLW 964 "post_cts: no cell $::env(NETTLE_SRAM_CLOCK_BUFFER)"
    }
    # the clock pins of each SRAM, with their centre
    set srams [dict create]
    foreach entry $::sram_clock_pins {
        lassign $entry sram pin_name
        dict lappend srams [$sram getName] $pin_name
    }
    set count 0
    dict for {name pin_names} $srams {
        set sram [$block findInst $name]
        set xs {}
        set ys {}
        foreach pin_name $pin_names {
            set box [[$sram findITerm $pin_name] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set best ""
        foreach leaf $leaves {
            lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$count"]
        set net [odb::dbNet_create $block "clknet_sram_$count"]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [lindex $best 1]
        [$buffer findITerm Y] connect $net
        foreach pin_name $pin_names {
            [$sram findITerm $pin_name] connect $net
        }
        puts [format "post_cts: %s/{%s} on clkbuf_sram_%d, from %s %.1f um away" $name [join $pin_names ,] \
            $count [[lindex $best 1] getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
        incr count
    }
}

# -----------------------------------------------------------------------------
# Clock gates of the slice
# -----------------------------------------------------------------------------
if {[info exists ::env(NETTLE_GATE_LIFT)] && $::env(NETTLE_GATE_LIFT)} {
    source $::env(NETTLE_ROOT)/flow/scripts/slice_gate_lift.tcl
}

# -----------------------------------------------------------------------------
# Port registers of the slice
# -----------------------------------------------------------------------------
if {[info exists ::env(NETTLE_PORT_DELAY)] && $::env(NETTLE_PORT_DELAY)} {
    source $::env(NETTLE_ROOT)/flow/scripts/slice_port_delay.tcl
}

# -----------------------------------------------------------------------------
# Port budgets and repair
# -----------------------------------------------------------------------------
# At the top, each tap's delay line is set to the slices' clock arrival
# first, so that the mean that the port delays count from is the slices'.
if {[info exists ::env(NETTLE_SLICE_INSERTION_PS)]} {
    source $::env(NETTLE_ROOT)/flow/scripts/top_tap_balance.tcl
}

# Port delays count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(NETTLE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement
