# =============================================================================
# slice_eco.tcl : post-route timing and electrical repair (slice; top by eco-top)
# =============================================================================
# The second step of the ECO stage: repair on the routed database, new and
# resized cells legalized, global routes for the changed nets, and the
# database written as 5_2_route_eco_placed.odb. slice_eco_route.tcl then
# routes it, in a session of its own, so that the route can wait for the
# memory that it needs.
source $::env(NETTLE_ROOT)/flow/scripts/slice_eco_common.tcl

# The input is the routed database that the extraction step kept as
# 5_2_route_pre_eco.odb, with its SPEF beside it; this session never
# extracts, so the router's patch wires stay in the database it writes.
set input 5_2_route_pre_eco.odb
set input_spef $results/5_2_route_pre_eco.spef
foreach file [list $results/$input $input_spef] {
    if {![file exists $file]} {
        utl::error FLW 970 "slice_eco: $file is missing; run slice_eco_extract.tcl first"
    }
}

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------
timed load {
    load_design $input 5_1_grt.sdc
    eco_constraints
}
set block [ord::get_db_block]

timed read_parasitics {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $input_spef
    }
}

# -----------------------------------------------------------------------------
# Clock leaves with slow far sinks
# -----------------------------------------------------------------------------
# Some leaf nets of the gated trees run 50 um or more over thin layers, and
# their far registers see a clock slew of up to 171 ps at the typical corner
# against the limit of 60 (run S13's sign-off, 66 pins on 15 nets). Each
# such net gets a buffer of its own at the centre of its slow sinks, which
# then hang on the buffer. Those sinks are found at the slow corner, where
# every pin over the typical limit in run S13 read over 72 ps and every
# other pin under 82: the threshold of 70 ps takes in some of the latter too.
# Slews are read in the session's time unit (ps).
set split_threshold [expr {[env_var_or_empty NETTLE_ECO_CLOCK_SLEW_PS] eq "" ? 70.0 : $::env(NETTLE_ECO_CLOCK_SLEW_PS)}]
set split_cell [expr {[env_var_or_empty NETTLE_ECO_CLOCK_BUFFER] eq "" ? "BUFx8_ASAP7_75t_R" : $::env(NETTLE_ECO_CLOCK_BUFFER)}]
# Macro clock pins are left out: a register file's two clock pins take 25 fF
# each, so their slew is set by the driver and not by the wire, and a buffer
# at their centre would stand inside the macro (run S24's first repair put
# one there, in series with the flow's own split buffer).
set slow_sinks [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $split_threshold} {
        dict lappend slow_sinks [sta::sta_to_db_net [get_nets -of_objects $pin]] [sta::sta_to_db_pin $pin]
    }
}
set split 0
set split_buffers {}
set split_master [[ord::get_db] findMaster $split_cell]
if {$split_master eq "NULL"} {
    utl::error FLW 971 "slice_eco: no cell $split_cell"
}
timed split_clock_leaves {
    set units [$block getDbUnitsPerMicron]
    dict for {net iterms} $slow_sinks {
        set net_name [$net getName]
        set cx 0.0
        set cy 0.0
        foreach iterm $iterms {
            set box [[$iterm getInst] getBBox]
            set cx [expr {$cx + ([$box xMin] + [$box xMax]) / 2.0}]
            set cy [expr {$cy + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set x [expr {round($cx / [llength $iterms])}]
        set y [expr {round($cy / [llength $iterms])}]
        set buffer [odb::dbInst_create $block $split_master eco_clock_split_$split]
        lappend split_buffers [$buffer getName]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block eco_clock_split_net_$split]
        $new_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $new_net
        }
        note [format "clock split %d: %s, %d sinks over %.0f ps, buffer at %.1f %.1f" \
            $split $net_name [llength $iterms] $split_threshold [expr {$x / double($units)}] [expr {$y / double($units)}]]
        incr split
    }
}
note "clock leaves split: $split"

# -----------------------------------------------------------------------------
# Scan chain heads on delay lines
# -----------------------------------------------------------------------------
# In func, the first register of each scan chain is a port register too:
# its scan input is timed from its scan_in port, and sign-off holds it to
# 5% of the period (55.6 ps) of the mean clock arrival like the others. The
# tree's delay lines (slice_port_delay.tcl) left the chain heads out, and in
# S16 and S17, 33 of the 45 heads were clocked 94 to 156 ps before the mean
# at the slow corner, all from free leaf buffers. Each head that comes more
# than NETTLE_ECO_HEAD_MIN_PS early gets a line of BUFx2 stages of its own
# between its leaf net and its clock pin, beside the register. The first
# stage's measured delay sets how many more it takes, up to eight in all.
proc eco_mean_arrival {} {
    set times {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
        set time [get_property $pin arrival_max_rise]
        if {$time ne "" && $time ne "INF"} {
            lappend times $time
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}
proc eco_clock_arrival {inst} {
    return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}
set head_min   [expr {[env_var_or_empty NETTLE_ECO_HEAD_MIN_PS] eq "" ? 20.0 : $::env(NETTLE_ECO_HEAD_MIN_PS)}]
set head_cell  [expr {[env_var_or_empty NETTLE_ECO_HEAD_STAGE] eq "" ? "BUFx2_ASAP7_75t_R" : $::env(NETTLE_ECO_HEAD_STAGE)}]
set head_master [[ord::get_db] findMaster $head_cell]
if {$head_master eq "NULL"} {
    utl::error FLW 972 "slice_eco: no cell $head_cell"
}
set heads {}
foreach port [get_ports -quiet scan_in*] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend heads $inst
        }
    }
}
set heads [lsort -unique $heads]
if {![llength $heads]} {
    utl::error FLW 973 "slice_eco: no scan chain head found from the scan_in ports"
}
set head_lines {}
set head_stages 0
set head_stage_names {}
timed head_delay_lines {
    set target [eco_mean_arrival]
    set before [lmap inst $heads { eco_clock_arrival $inst }]
    note [format "chain heads: %d, clocked %.1f to %.1f ps against a mean of %.1f ps (slow corner)" \
        [llength $heads] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] $target]
    set number 0
    foreach inst $heads {
        set early [expr {$target - [eco_clock_arrival $inst]}]
        if {$early < $head_min} {
            continue
        }
        set clock [$inst findITerm CLK]
        set leaf_net [$clock getNet]
        set driver ""
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
            }
        }
        if {$driver eq "" || ![string match BUF* [$driver getName]]} {
            note "chain head [$inst getName] on a clock net without a leaf buffer, left as it is"
            continue
        }
        lassign [$inst getLocation] x y
        set stage [odb::dbInst_create $block $head_master eco_head_dly_${number}_0]
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
        set line_net [odb::dbNet_create $block eco_head_clk_${number}_0]
        $line_net setSigType CLOCK
        [$stage findITerm A] connect $leaf_net
        [$stage findITerm Y] connect $line_net
        $clock disconnect
        $clock connect $line_net
        lappend head_lines [list $number $inst $early $stage $line_net $leaf_net]
        lappend head_stage_names [$stage getName]
        incr head_stages
        incr number
    }
    foreach line $head_lines {
        lassign $line number inst early stage last leaf_net
        set step [expr {[get_property [get_pins "[$stage getName]/Y"] arrival_max_rise] \
            - [get_property [get_pins "[$stage getName]/A"] arrival_max_rise]}]
        set more [expr {$step > 1.0 ? min(7, max(0, int(round($early / $step)) - 1)) : 0}]
        for {set index 1} {$index <= $more} {incr index} {
            set next_stage [odb::dbInst_create $block $head_master eco_head_dly_${number}_$index]
            $next_stage setLocation {*}[$inst getLocation]
            $next_stage setPlacementStatus PLACED
            set next_net [odb::dbNet_create $block eco_head_clk_${number}_$index]
            $next_net setSigType CLOCK
            set clock [$inst findITerm CLK]
            $clock disconnect
            [$next_stage findITerm A] connect $last
            [$next_stage findITerm Y] connect $next_net
            $clock connect $next_net
            set last $next_net
            lappend head_stage_names [$next_stage getName]
            incr head_stages
        }
        note [format "chain head %s: %.1f ps early, stage %.1f ps, %d stages" [$inst getName] $early $step [expr {$more + 1}]]
    }
    set target_after [eco_mean_arrival]
    set after [lmap inst $heads { eco_clock_arrival $inst }]
    set outside 0
    foreach time $after {
        if {abs($time - $target_after) > 55.5} {
            incr outside
        }
    }
    note [format "chain heads: %d lines, %d stages; clocked %.1f to %.1f ps against a mean of %.1f ps, %d outside 55.5 ps (new nets without wires)" \
        [llength $head_lines] $head_stages [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $target_after $outside]
}
# legalized with the split buffers
set split_buffers [concat $split_buffers $head_stage_names]

# -----------------------------------------------------------------------------
# Clock tree held
# -----------------------------------------------------------------------------
# The clock nets are marked dont_touch for the repair, and the marks are
# taken off again before the database is written. Their driving cells stay
# free, because the resizer stops (RSZ-3006) where it would buffer the enable
# of a dont_touch clock gate.
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
        lappend clock_nets $net
        $net setDoNotTouch 1
    }
}
note "held: [llength $clock_nets] clock nets"

# -----------------------------------------------------------------------------
# State before repair
# -----------------------------------------------------------------------------
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[signal_net $net]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The global routes that are read back from the detailed wires miss a pin
# on some nets, and a buffer tree built from them stops the repair
# (RSZ-0074). repair_design therefore buffers on Steiner trees, with the
# nets it changes estimated the same way. repair_timing estimates its nets
# from new global routes on a routed design; should it meet such a net, it
# is run again without buffering. Every other net keeps its extracted
# parasitics.
# A level whose global route has its own grid origin (GLOBAL_ROUTE_ARGS)
# keeps it for the incremental route.
set grt_origin {}
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
    set position [lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -grid_origin]
    if {$position >= 0} {
        set grt_origin [list -grid_origin [lindex $::env(GLOBAL_ROUTE_ARGS) [expr {$position + 1}]]]
    }
}
global_route -start_incremental {*}$grt_origin

# repair_design judges slew at the driver, which misses the slew that a long
# routed net adds on its way (net12753 of S10: 358 ps at its far loads against
# 320). A margin of 15% on slew and capacitance takes those nets in.
timed repair_design {
    est::set_parasitics_src placement
    set ::env(SLEW_MARGIN) 15
    set ::env(CAP_MARGIN)  15
    repair_design_helper
}

# The scan_out gates sit at the last flop of their chain, up to 400 um from
# their port, and repair_design leaves such a driver over its Liberty
# capacitance. Each one left is sized up within its family.
timed resize_drivers {
    for {set step 0} {$step < 3} {incr step} {
        report_check_types -max_capacitance -violators > $reports/5_2_eco_cap_drivers.rpt
        set drivers {}
        set channel [open $reports/5_2_eco_cap_drivers.rpt]
        while {[gets $channel line] >= 0} {
            if {[regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> name pin]} {
                lappend drivers $name
            }
        }
        close $channel
        if {![llength $drivers]} {
            break
        }
        foreach name [lsort -unique $drivers] {
            set master [get_property [get_cells $name] ref_name]
            if {![regexp {^(.*x)([0-9]+)(_ASAP7.*)$} $master -> family size suffix]} {
                continue
            }
            set larger ""
            foreach cell [get_lib_cells -quiet */${family}*${suffix}] {
                set cell_name [get_name $cell]
                if {![regexp "^${family}(\[0-9\]+)${suffix}\$" $cell_name -> other] || $other <= $size} {
                    continue
                }
                if {1 in [lmap pattern $::env(DONT_USE_CELLS) {string match $pattern $cell_name}]} {
                    continue
                }
                if {$larger eq "" || $other < [lindex $larger 0]} {
                    set larger [list $other $cell_name]
                }
            }
            if {$larger ne ""} {
                replace_cell $name [lindex $larger 1]
                note "resized $name from $master to [lindex $larger 1] for its capacitance"
            }
        }
    }
}

# A scan flop's only output drives its functional loads and the next
# flop's scan input, and the flow's scan flops cannot be sized (SDF* is
# kept from the resizer). Where such a net is long, repair_design, which
# buffers on Steiner estimates, leaves it over the slew limit on its
# extracted wires (S23: 0.469 ns at u_data_path.g_late[1].data_q[31] SI
# against 0.32 ns). Each net still over the limit on the extracted
# parasitics gets one buffer beside its driver, which takes all its loads.
set slew_cell [expr {[env_var_or_empty NETTLE_ECO_SLEW_BUFFER] eq "" ? "BUFx4_ASAP7_75t_R" : $::env(NETTLE_ECO_SLEW_BUFFER)}]
set slew_master [[ord::get_db] findMaster $slew_cell]
if {$slew_master eq "NULL"} {
    utl::error FLW 977 "slice_eco: no cell $slew_cell"
}
proc eco_find_iterm {block name} {
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set term_name [string range $name [expr {$slash + 1}] end]
    foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return [$inst findITerm $term_name]
        }
    }
    return NULL
}
set slew_buffers {}
timed buffer_slew_nets {
    report_check_types -max_slew -violators > $reports/5_2_eco_slew_left.rpt
    set slew_nets [dict create]
    set channel [open $reports/5_2_eco_slew_left.rpt]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        if {[string first / $pin_name] < 0} {
            note "slew miss at port $pin_name, left as it is"
            continue
        }
        set iterm [eco_find_iterm $block $pin_name]
        if {$iterm eq "NULL"} {
            utl::error FLW 978 "slice_eco: slew miss at $pin_name, which is not found in the database"
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
            note "slew miss at $pin_name on a clock or held net, left as it is"
            continue
        }
        dict set slew_nets [$net getName] $net
    }
    close $channel
    set number 0
    dict for {name net} $slew_nets {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            note "slew miss on $name, which no cell drives, left as it is"
            continue
        }
        set buffer [odb::dbInst_create $block $slew_master eco_slew_buf_$number]
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set driver_net [odb::dbNet_create $block eco_slew_net_$number]
        $driver disconnect
        $driver connect $driver_net
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm Y] connect $net
        lappend slew_buffers [$buffer getName]
        note [format "slew buffer %d: %s after %s/%s, %d loads" $number $name [[$driver getInst] getName] \
            [[$driver getMTerm] getName] [expr {[llength [$net getITerms]] - 1}]]
        incr number
    }
}
note "slew buffers: [llength $slew_buffers]"

foreach check {setup hold} {
    timed repair_$check {
        if {[catch {repair_timing_helper -$check} message]} {
            if {![string match *RSZ-0074* $message]} {
                error $message
            }
            note "repair_$check: RSZ-0074, run again without buffering"
            repair_timing_helper -$check -skip_buffering
        }
    }
}

# -----------------------------------------------------------------------------
# Cells at the input's router markers
# -----------------------------------------------------------------------------
# S16, S17 and S17F kept router markers at the same two places: two
# abutting mirrored OA211x2 with the same input nets (M2 short) and an
# OR3x1 output beside a VDD via stack. The router cannot mend such a spot
# by wiring alone, so each standard cell under a marker of the input's
# report is moved by its own width away from the marker and given a site
# of padding on each side; detailed placement then puts it on the nearest
# free sites, and its nets are rerouted with the other changed nets. Clock
# cells and cells that drive a clock net are left where they are.
set marker_cells [dict create]
set marker_count 0
if {![file exists $reports/5_route_drc.rpt]} {
    utl::error FLW 974 "slice_eco: the input's router report 5_route_drc.rpt is missing"
}
set units [$block getDbUnitsPerMicron]
set channel [open $reports/5_route_drc.rpt]
while {[gets $channel line] >= 0} {
    if {![regexp {bbox\s*=\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> mx0 my0 mx1 my1]} {
        continue
    }
    incr marker_count
    set slack_dbu [expr {round(0.05 * $units)}]
    set bx0 [expr {round($mx0 * $units) - $slack_dbu}]
    set by0 [expr {round($my0 * $units) - $slack_dbu}]
    set bx1 [expr {round($mx1 * $units) + $slack_dbu}]
    set by1 [expr {round($my1 * $units) + $slack_dbu}]
    set centre [expr {($bx0 + $bx1) / 2}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] < $bx0 || [$box xMin] > $bx1 || [$box yMax] < $by0 || [$box yMin] > $by1} {
            continue
        }
        set clocked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {$clocked || [dict exists $marker_cells [$inst getName]]} {
            continue
        }
        set width [$master getWidth]
        set step [expr {([$box xMin] + [$box xMax]) / 2 >= $centre ? $width : -$width}]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step}] $y
        dict set marker_cells [$inst getName] 1
        note [format "marker cell %s (%s) at %.3f %.3f moved by %.3f um" [$inst getName] [$master getName] \
            [expr {$x / double($units)}] [expr {$y / double($units)}] [expr {$step / double($units)}]]
    }
}
close $channel
note "input router markers: $marker_count, cells moved off them: [dict size $marker_cells]"

# -----------------------------------------------------------------------------
# Cells at the supply drop's worst points
# -----------------------------------------------------------------------------
# Where a row ends at a macro's halo, the nearest M5 strap of one supply can
# lie past the row's end, so that it has no via down to the rails, and the
# row's last cells are fed through the rail from the strap before it. S23's
# sign-off drop was worst at three clock buffers in such places: the two
# register files' clock splits, 26 uW each, with the VDD strap at x = 249.9
# um beyond the row's end at 249.86 um (3.12 mV against 2.80 mV), and a
# clock-tree buffer in the 2.6 um channel between banks 0 and 1, whose
# nearest VSS strap with vias stands 1.3 um to its east (2.85 mV).
# NETTLE_ECO_DROP_CELLS names each such cell with the x, in um, to which it
# is moved, beside a strap of that supply whose vias reach the rails;
# detailed placement then puts it on the nearest free sites. The wires of
# its nets are made again with the other changed nets.
set drop_cells 0
foreach entry [env_var_or_empty NETTLE_ECO_DROP_CELLS] {
    if {![regexp {^(.+):([0-9.]+)$} $entry -> name x_um]} {
        utl::error FLW 975 "slice_eco: NETTLE_ECO_DROP_CELLS entry '$entry' is not name:x"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 976 "slice_eco: NETTLE_ECO_DROP_CELLS names $name, which is not in the design"
    }
    lassign [$inst getLocation] x y
    set new_x [expr {round($x_um * $units)}]
    $inst setLocation $new_x $y
    $inst setPlacementStatus PLACED
    dict set marker_cells $name 1
    incr drop_cells
    note [format "drop cell %s (%s) moved from x = %.3f to %.3f um" $name [[$inst getMaster] getName] \
        [expr {$x / double($units)}] $x_um]
}
note "cells moved for the supply drop: $drop_cells"

# -----------------------------------------------------------------------------
# Legalization of new and resized cells
# -----------------------------------------------------------------------------
set added   0
set resized 0
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || $name in $split_buffers} {
        incr added
        continue
    }
    if {[dict exists $marker_cells $name]} {
        continue
    }
    if {[[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
        incr resized
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set removed 0
dict for {name state} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
note "cells: $added added, $resized resized, $removed removed"

timed detailed_placement {
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    if {[dict size $marker_cells]} {
        set_placement_padding -instances [get_cells [dict keys $marker_cells]] -left 1 -right 1
    }
    detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
}

foreach net $clock_nets {
    $net setDoNotTouch 0
}

# -----------------------------------------------------------------------------
# Wires of changed nets
# -----------------------------------------------------------------------------
# A net is rerouted when one of its cells is new, resized or moved, or when
# its pins changed. The nets of the input's own router violations are
# rerouted too, clock nets aside.
set changed [dict create]
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] master location orient
        if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
            continue
        }
        if {[$inst getLocation] ne $location} {
            incr moved
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [signal_net $net]} {
            dict set changed [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {![signal_net $net]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name 1
    }
}
note "nets: [dict size $changed] changed, $moved cells moved"

set violation_nets [dict create]
if {[file exists $reports/5_route_drc.rpt]} {
    set channel [open $reports/5_route_drc.rpt]
    while {[gets $channel line] >= 0} {
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [signal_net $net] && [$net getSigType] ne "CLOCK"} {
                dict set violation_nets $name 1
            }
        }
    }
    close $channel
}
note "nets: [dict size $violation_nets] in the input's router violations"

set destroyed 0
set clock_rerouted 0
foreach name [lsort -unique [concat [dict keys $changed] [dict keys $violation_nets]]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_rerouted
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
note "wires: $destroyed destroyed, $clock_rerouted of them on clock nets"

timed global_route {
    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
}

set unguided 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
        incr unguided
        puts "slice_eco: no guides on $name"
    }
}
note "nets: $unguided changed nets without guides"

# Timing of the repaired netlist, with the changed nets estimated from their
# global routes, and the database before detailed routing, which on four
# threads takes longer than the rest of the stage.
timed report_repaired {
    report_corners repaired
}
# This session has not extracted, so the unchanged nets keep their wires
# and the router's patch wires; slice_eco_route.tcl routes the changed nets.
write_db $results/5_2_route_eco_placed.odb

write_eco_report $reports/5_2_eco.rpt
