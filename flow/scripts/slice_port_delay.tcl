# =============================================================================
# slice_port_delay.tcl : port registers clocked at the registers' mean
# =============================================================================
# Sourced by post_cts.tcl in the slice when NETTLE_PORT_DELAY is set. Port
# budgets count from the mean clock arrival of all registers, and sign-off
# wants every port register within 5% of the period (55.6 ps) of it. The
# tree is built without insertion delay (CTS_ARGS), so the gated registers,
# most of the slice, come a clock gate and two buffer levels after the free
# ones; the port registers are free. In run S13 they were clocked 271 to
# 436 ps (slow corner) against a mean of 444, and 781 of 782 were outside
# the window.
#
# Each leaf net that clocks port registers gives them up to a leaf buffer of
# their own, fed from the leaf's parent net through a line of delay stages.
# The number of stages is set from the delay that one stage adds, measured
# on the first line of each leaf, so that the group's mean arrival comes
# nearest to the mean of all registers.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stage_master [[ord::get_db] findMaster $::env(NETTLE_PORT_DELAY_STAGE)]
set leaf_master  [[ord::get_db] findMaster $::env(NETTLE_PORT_DELAY_LEAF)]
if {$stage_master eq "NULL" || $leaf_master eq "NULL"} {
    utl::error FLW 981 "port_delay: no cell $::env(NETTLE_PORT_DELAY_STAGE) or $::env(NETTLE_PORT_DELAY_LEAF)"
}

proc port_delay_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_property [get_pins $name] arrival_max_rise]
}

proc port_delay_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# mean clock arrival of every edge-triggered register
proc port_delay_all_mean {} {
    set times {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction==input"] {
        if {[get_property $pin is_clock] ne "1"} {
            continue
        }
        set time [get_property $pin arrival_max_rise]
        if {$time ne "" && $time ne "INF"} {
            lappend times $time
        }
    }
    return [port_delay_mean $times]
}

# Port registers: registers that an input reaches, or that reach an output,
# with no other register between. The clock, scan_en and the scan outputs
# are left out: scan_en reaches every flop, and the chains' ends are timed in
# shift only. With NETTLE_PORT_DELAY_HEADS set the scan inputs count too: in
# func, sign-off holds each chain's first register to the window like any
# other port register (runs S16 to S18: 33 of 784 port registers outside it,
# all chain heads, which the ECO stage puts on delay lines of their own; in
# trial S19e's tree all 784 lay inside it). The supply ports are left out
# too: the timer stops on them (signal 11).
proc port_delay_registers {} {
    set found [dict create]
    foreach port [get_ports -quiet *] {
        set name [get_name $port]
        set bterm [[ord::get_db_block] findBTerm $name]
        set heads [expr {[info exists ::env(NETTLE_PORT_DELAY_HEADS)] && $::env(NETTLE_PORT_DELAY_HEADS)}]
        if {$name eq "clk" || ([string match scan_* $name] && !($heads && [string match scan_in* $name])) || $bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
                continue
            }
            set inst [sta::sta_to_db_inst $cell]
            if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
                dict set found [$inst getName] $inst
            }
        }
    }
    return [dict values $found]
}

proc port_delay_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [port_delay_all_mean]

# port registers by the leaf net that clocks them
set groups [dict create]
foreach inst [port_delay_registers] {
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    set leaf [port_delay_driver $net]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
        continue
    }
    dict lappend groups [$net getName] $clock
}
set before {}
dict for {net_name clocks} $groups {
    foreach clock $clocks {
        lappend before [port_delay_arrival $clock]
    }
}
puts [format "port_delay: before %d port registers on %d leaves, mean %.1f ps (%.1f to %.1f), all registers %.1f ps" \
    [llength $before] [dict size $groups] [port_delay_mean $before] \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] $target]

# First pass: each group that comes more than a stage's worth early gets its
# own leaf buffer behind one stage.
set lines [dict create]
set count 0
dict for {net_name clocks} $groups {
    set times [lmap clock $clocks { port_delay_arrival $clock }]
    set early [expr {$target - [port_delay_mean $times]}]
    if {$early < $::env(NETTLE_PORT_DELAY_MIN_PS)} {
        continue
    }
    set net    [$block findNet $net_name]
    set leaf   [port_delay_driver $net]
    set parent [[$leaf findITerm A] getNet]
    lassign [$leaf getLocation] x y
    set xs 0.0
    set ys 0.0
    foreach clock $clocks {
        set box [[$clock getInst] getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set cx [expr {round($xs / [llength $clocks])}]
    set cy [expr {round($ys / [llength $clocks])}]

    set stage [odb::dbInst_create $block $stage_master "clkdly_port_${count}_0"]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    set line_net [odb::dbNet_create $block "clknet_dly_port_${count}_0"]
    $line_net setSigType CLOCK
    [$stage findITerm A] connect $parent
    [$stage findITerm Y] connect $line_net

    set new_leaf [odb::dbInst_create $block $leaf_master "clkbuf_port_$count"]
    $new_leaf setLocation $cx $cy
    $new_leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block "clknet_port_$count"]
    $leaf_net setSigType CLOCK
    [$new_leaf findITerm A] connect $line_net
    [$new_leaf findITerm Y] connect $leaf_net
    foreach clock $clocks {
        $clock disconnect
        $clock connect $leaf_net
    }
    dict set lines $count [list $net_name $clocks $early $stage $line_net $new_leaf $x $y]
    incr count
}
estimate_parasitics -placement

# Later passes: the first stage's measured delay sets how many more stages
# each line takes, up to NETTLE_PORT_DELAY_MAX_STAGES in all. The mean of
# all registers moves with the port registers, and a line's stages do not
# add up exactly, so the lines are measured again after each pass, for up
# to four passes.
set added 0
set steps [dict create]
dict for {number line} $lines {
    lassign $line net_name clocks early stage line_net new_leaf x y
    dict set steps $number [expr {[port_delay_arrival [$stage findITerm Y]] - [port_delay_arrival [$stage findITerm A]]}]
    dict set lines $number [list $net_name $clocks $early $stage $line_net $new_leaf $x $y 1]
}
for {set pass 1} {$pass <= 4} {incr pass} {
    set target_now [port_delay_all_mean]
    set pass_added 0
    dict for {number line} $lines {
        lassign $line net_name clocks early stage last new_leaf x y stages
        set times [lmap clock $clocks { port_delay_arrival $clock }]
        set still [expr {$target_now - [port_delay_mean $times]}]
        set step [dict get $steps $number]
        if {$step <= 1.0} {
            continue
        }
        set more [expr {min($::env(NETTLE_PORT_DELAY_MAX_STAGES) - $stages, max(0, int(round($still / $step))))}]
        for {set index 0} {$index < $more} {incr index} {
            set next_stage [odb::dbInst_create $block $stage_master "clkdly_port_${number}_$stages"]
            $next_stage setLocation $x $y
            $next_stage setPlacementStatus PLACED
            set next_net [odb::dbNet_create $block "clknet_dly_port_${number}_$stages"]
            $next_net setSigType CLOCK
            [$new_leaf findITerm A] disconnect
            [$next_stage findITerm A] connect $last
            [$next_stage findITerm Y] connect $next_net
            [$new_leaf findITerm A] connect $next_net
            set last $next_net
            incr stages
            incr added
            incr pass_added
        }
        dict set lines $number [list $net_name $clocks $early $stage $last $new_leaf $x $y $stages]
        if {$pass == 1} {
            puts [format "port_delay: %s: %d port registers %.1f ps early, stage %.1f ps" \
                $net_name [llength $clocks] $early $step]
        }
    }
    estimate_parasitics -placement
    puts "port_delay: pass $pass added $pass_added stages"
    if {!$pass_added} {
        break
    }
}

set after {}
dict for {net_name clocks} $groups {
    foreach clock $clocks {
        lappend after [port_delay_arrival $clock]
    }
}
set target_after [port_delay_all_mean]
set outside 0
foreach time $after {
    if {abs($time - $target_after) > $::env(NETTLE_PORT_DELAY_WINDOW_PS)} {
        incr outside
    }
}
puts [format "port_delay: after %d lines, %d stages; port registers mean %.1f ps (%.1f to %.1f), all registers %.1f ps, %d outside %.1f ps" \
    $count [expr {$count + $added}] [port_delay_mean $after] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $target_after $outside $::env(NETTLE_PORT_DELAY_WINDOW_PS)]
