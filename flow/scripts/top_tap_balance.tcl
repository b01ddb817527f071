# =============================================================================
# top_tap_balance.tcl : tap delay lines set to the slices' clock arrival
# =============================================================================
# Sourced by post_cts.tcl at the top. Each channel's local tree is only known
# once it is built: the north tap drives the whole link agent through six
# levels, the south tap a few hundred APB and counter registers through
# three. Each tap's delay line is therefore set here, so that the mean clock
# arrival of its registers meets the slices' own, which is the slice's
# clock pin plus its insertion delay (NETTLE_SLICE_INSERTION_PS, slow
# corner). Each clock gate then gets a tree of its own below the tap, which
# the tree builder does not balance against the tap's other branches (run T9:
# 965 to 1,089 ps on the north tap). So each line is set by its channel's
# latest branch, and every earlier branch gets BUFx2 stages ahead of its
# clock gate, or ahead of its registers where no gate is in between.

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set delay  [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set insertion $::env(NETTLE_SLICE_INSERTION_PS)

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Channel of a register's clock pin: its drivers are followed up through
# buffers and clock gates to a tap or a clone of it, which the tree
# builder's net repair makes.
proc tap_channel {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 48 && $net ne "NULL"} {incr depth} {
        set inst [driver_of $net]
        if {$inst eq ""} {
            return -1
        }
        if {[regexp {clk_tap[we]?([0-9]+)$} [$inst getName] -> channel]} {
            return $channel
        }
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            return -1
        }
        set net [$input getNet]
    }
    return -1
}

# Channel and first clock gate above a register's clock pin
proc tap_branch {iterm} {
    set net [$iterm getNet]
    set gate ""
    for {set depth 0} {$depth < 48 && $net ne "NULL"} {incr depth} {
        set inst [driver_of $net]
        if {$inst eq ""} {
            return [list -1 $gate]
        }
        if {[regexp {clk_tap[we]?([0-9]+)$} [$inst getName] -> channel]} {
            return [list $channel $gate]
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            if {$gate eq ""} {
                set gate [$inst getName]
            }
            set input [$inst findITerm CLK]
        } else {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return [list -1 $gate]
        }
        set net [$input getNet]
    }
    return [list -1 $gate]
}

# Register clock pins and their arrival by channel and branch
proc branches {} {
    set result [dict create]
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "direction==input"] {
        if {[get_property $pin is_clock] ne "1"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [tap_branch $iterm] channel gate
        set time [get_property $pin arrival_max_rise]
        if {$channel < 0 || $time eq "" || $time eq "INF"} {
            continue
        }
        dict lappend result [list $channel $gate] [list $iterm $time]
    }
    return $result
}

proc branch_mean {entries} {
    set sum 0.0
    foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 1]}]
    }
    return [expr {$sum / [llength $entries]}]
}

# Latest branch of each channel, among branches of eight registers or more
proc channel_latest {branches} {
    set latest [dict create]
    dict for {key entries} $branches {
        set channel [lindex $key 0]
        if {[llength $entries] < 8} {
            continue
        }
        set mean [branch_mean $entries]
        if {![dict exists $latest $channel] || $mean > [dict get $latest $channel]} {
            dict set latest $channel $mean
        }
    }
    return $latest
}

proc arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc channel_means {} {
    set sums [dict create]
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "direction==input"] {
        if {[get_property $pin is_clock] ne "1"} {
            continue
        }
        set channel [tap_channel [sta::sta_to_db_pin $pin]]
        set time [get_property $pin arrival_max_rise]
        if {$channel < 0 || $time eq "" || $time eq "INF"} {
            continue
        }
        dict incr sums $channel,count
        dict set sums $channel,sum [expr {[expr {[dict exists $sums $channel,sum] ? [dict get $sums $channel,sum] : 0.0}] + $time}]
    }
    set means [dict create]
    for {set channel 0} {$channel <= 8} {incr channel} {
        if {[dict exists $sums $channel,count]} {
            dict set means $channel [list [expr {[dict get $sums $channel,sum] / [dict get $sums $channel,count]}] \
                [dict get $sums $channel,count]]
        }
    }
    return $means
}

# -----------------------------------------------------------------------------
# Target
# -----------------------------------------------------------------------------
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "l2_slice"} {
        lappend slice_pins [arrival "[$inst getName]/clk"]
    }
}
if {![llength $slice_pins]} {
    utl::error FLW 981 "top_tap_balance: no slice clock pin"
}
set slice_pin [expr {[tcl::mathop::+ {*}$slice_pins] / double([llength $slice_pins])}]
set target [expr {$slice_pin + $insertion}]
puts [format "top_tap_balance: slice clock pins at %.1f ps, slice registers at %.1f ps" $slice_pin $target]

# -----------------------------------------------------------------------------
# Delay lines
# -----------------------------------------------------------------------------
# A stage's delay is read from the channel's own line. The tree builder's
# net repair may have cloned the tap and buffered the line's end, so stages
# are added or taken at the line's end, ahead of everything that it drives.
proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $to
        }
    }
}

set stage_delays [dict create]
set means [channel_means]
set latest [channel_latest [branches]]
dict for {channel entry} $means {
    lassign $entry mean count
    set mean [dict get $latest $channel]
    set stages {}
    while {[set inst [$block findInst clk_delay${channel}_[expr {[llength $stages] + 1}]]] ne "NULL"} {
        lappend stages $inst
    }
    if {![llength $stages]} {
        utl::error FLW 982 "top_tap_balance: channel $channel has no delay line"
    }
    set node_time [arrival clk_node$channel/Y]
    set stage_delay [expr {([arrival "[[lindex $stages end] getName]/Y"] - $node_time) / [llength $stages]}]
    set change [expr {int(round(($target - $mean) / $stage_delay))}]
    set line_end [[[lindex $stages end] findITerm Y] getNet]

    if {$change > 0} {
        lassign [[lindex $stages end] getLocation] x y
        set net [odb::dbNet_create $block clk_line${channel}_end]
        $net setSigType CLOCK
        move_loads $line_end $net
        set input $line_end
        for {set stage 1} {$stage <= $change} {incr stage} {
            set name clk_delay${channel}_[expr {[llength $stages] + $stage}]
            set inst [odb::dbInst_create $block $delay $name]
            $inst setLocation [expr {$x + int(1.0 * $stage * $units)}] $y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $input
            if {$stage < $change} {
                set input [odb::dbNet_create $block ${name}_net]
                $input setSigType CLOCK
            } else {
                set input $net
            }
            [$inst findITerm Y] connect $input
        }
    } elseif {$change < 0} {
        set keep [expr {max(0, [llength $stages] + $change)}]
        set source [expr {$keep ? [[[lindex $stages [expr {$keep - 1}]] findITerm Y] getNet] \
                                : [[[$block findInst clk_node$channel] findITerm Y] getNet]}]
        set removed [lrange $stages $keep end]
        set loads [odb::dbNet_create $block clk_line${channel}_end]
        move_loads $line_end $loads
        foreach inst $removed {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
        move_loads $loads $source
        odb::dbNet_destroy $loads
    }
    dict set stage_delays $channel $stage_delay
    puts [format "top_tap_balance: channel %d, %d registers, latest branch at %.1f ps, %d stages of %.1f ps, %+d" \
        $channel $count $mean [llength $stages] $stage_delay $change]
}

# -----------------------------------------------------------------------------
# Early branches
# -----------------------------------------------------------------------------
# The stages stand at the first load and are legalized with the rest.
proc delay_chain {name net loads stages} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set input $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set inst [odb::dbInst_create $block $master ${name}_$stage]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $input
        set input [odb::dbNet_create $block ${name}_${stage}_net]
        $input setSigType CLOCK
        [$inst findITerm Y] connect $input
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
}

estimate_parasitics -placement
set padded 0
set chains 0
dict for {key entries} [branches] {
    lassign $key channel gate
    if {![dict exists $stage_delays $channel]} {
        continue
    }
    set stages [expr {int(round(($target - [branch_mean $entries]) / [dict get $stage_delays $channel]))}]
    if {$stages <= 0} {
        continue
    }
    if {$gate ne ""} {
        set clock_pin [[$block findInst $gate] findITerm CLK]
        delay_chain clk_pad$chains [$clock_pin getNet] [list $clock_pin] $stages
        incr chains
    } else {
        set by_net [dict create]
        foreach entry $entries {
            set iterm [lindex $entry 0]
            dict lappend by_net [[$iterm getNet] getName] $iterm
        }
        # Stages go ahead of the leaf buffer, which keeps driving its
        # registers. Behind it, the last BUFx2 drove the leaf's registers
        # itself, and the leaf's far registers came up to 135 ps later than
        # its near ones (run T13).
        dict for {net_name loads} $by_net {
            set leaf [driver_of [$block findNet $net_name]]
            if {$leaf ne "" && [regexp {^BUF} [[$leaf getMaster] getName]]} {
                set input [$leaf findITerm A]
                delay_chain clk_pad$chains [$input getNet] [list $input] $stages
            } else {
                delay_chain clk_pad$chains [$block findNet $net_name] $loads $stages
            }
            incr chains
        }
    }
    incr padded [llength $entries]
}
puts "top_tap_balance: $padded registers on $chains padded branches"

estimate_parasitics -placement
dict for {channel entry} [channel_means] {
    puts [format "top_tap_balance: channel %d now at %.1f ps" $channel [lindex $entry 0]]
}
dict for {key entries} [branches] {
    lappend spread([lindex $key 0]) [branch_mean $entries]
}
foreach channel [lsort -integer [array names spread]] {
    set sorted [lsort -real $spread($channel)]
    puts [format "top_tap_balance: channel %d branches from %.1f to %.1f ps" $channel [lindex $sorted 0] [lindex $sorted end]]
}
