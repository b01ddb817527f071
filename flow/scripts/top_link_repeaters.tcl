# =============================================================================
# top_link_repeaters.tcl : a repeater in every channel on each link net
# =============================================================================
# Sourced by place_release.tcl after global placement when
# NETTLE_LINK_REPEATERS = 1. A link net joins one slice's north-edge pin to
# the link agent in the north region, up to 790 um away (slice 0). Left to
# the resizer, such a net took 16 BUFx6f in T18, placed 47 um apart in the
# west strip and the channels beside it; its routed wires came to twice the
# straight length, and slice 0's lnk_req_addr reached the link agent 265 ps
# late at the slow corner.
#
# Standard cells can stand only in the strips, the channels and the two
# regions, so each link net gets one repeater in every channel that it
# crosses and one at the foot of the north region, all in the column of its
# slice pin. Each stage then drives one slice's height of straight M7 (about
# 113 um). The chain's nets are marked dont_touch, so that neither repair
# nor hold buffering rebuilds them; the net from the foot repeater to the
# link agent stays free. A net whose far end lies south of the top slice
# (a register held halfway by top_holds.tcl) keeps its own route.

source $::env(OBJECTS_DIR)/top_plan.tcl

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set cell   [expr {[info exists ::env(NETTLE_LINK_REPEATER)] ? $::env(NETTLE_LINK_REPEATER) : "BUFx6f_ASAP7_75t_L"}]
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
    utl::error FLW 997 "top_link_repeaters: no cell $cell"
}
set slice_master [[ord::get_db] findMaster l2_slice]
set slice_height [expr {[$slice_master getHeight] / double($units)}]
set slice_width  [expr {[$slice_master getWidth] / double($units)}]

# -----------------------------------------------------------------------------
# Rows of each channel and of the north region's foot
# -----------------------------------------------------------------------------
# Channel c lies between slice c and slice c + 1; channel 7 stands for the
# foot of the north region. A row counts if its whole height lies in the
# gap, and its x span is kept so that a repeater lands inside it.
set gaps {}
for {set c 0} {$c < 7} {incr c} {
    set low  [expr {[lindex [dict get $::plan_slots slice$c] 1] + $slice_height}]
    set high [lindex [dict get $::plan_slots slice[expr {$c + 1}]] 1]
    lappend gaps [list $low $high]
}
set north_low [lindex [dict get $::plan_regions north] 1]
lappend gaps [list [expr {[lindex [dict get $::plan_slots slice7] 1] + $slice_height}] [expr {$north_low + 6.0}]]

# Rows within a placement halo of a slice are left out, since the placer
# keeps cells out of the halo, and so are the strips' short rows at the
# channel's edges: a row counts where it runs across the slices' width.
set halo [expr {[info exists ::env(MACRO_PLACE_HALO)] ? [lindex $::env(MACRO_PLACE_HALO) 1] : 0.0}]
set gap_rows [dict create]
set row_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [expr {[$box yMin] / double($units)}]
    set y1 [expr {[$box yMax] / double($units)}]
    for {set c 0} {$c < 8} {incr c} {
        lassign [lindex $gaps $c] low high
        if {$y0 >= $low + $halo && $y1 <= $high - $halo && [$box xMax] - [$box xMin] > $slice_width * $units / 2} {
            dict lappend gap_rows $c [$box yMin]
            dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getSite]]
        }
    }
}
for {set c 0} {$c < 8} {incr c} {
    if {![dict exists $gap_rows $c]} {
        utl::error FLW 998 "top_link_repeaters: no row in channel $c"
    }
    dict set gap_rows $c [lsort -integer -unique [dict get $gap_rows $c]]
}

# The procedures read these as globals, since the flow may source this file
# inside a procedure.
set ::link_gap_rows     $gap_rows
set ::link_row_segments $row_segments
set ::link_master       $master

# The row of a channel for slice k's j-th net, and in it the legal x nearest
# to x, on the row segment that holds x or comes nearest to it
proc repeater_spot {c k j x} {
    set rows [dict get $::link_gap_rows $c]
    set y [lindex $rows [expr {(2 * $k + ($j % 2)) % [llength $rows]}]]
    set width [$::link_master getWidth]
    set best ""
    foreach segment [dict get $::link_row_segments $y] {
        lassign $segment x_min x_max site
        set inside [expr {max($x_min, min($x_max - $width, $x - $width / 2))}]
        set distance [expr {abs($inside - ($x - $width / 2))}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set step [$site getWidth]
            set best [list $distance [expr {$x_min + (($inside - $x_min) / $step) * $step}]]
        }
    }
    return [list [lindex $best 1] $y]
}

proc repeater {name input output spot} {
    set inst [odb::dbInst_create [ord::get_db_block] $::link_master $name]
    $inst setLocation {*}$spot
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
set north_y [expr {[lindex [dict get $::plan_slots slice7] 1] * $units}]
set made 0
set stages 0
set kept {}
for {set k 0} {$k < 8} {incr k} {
    set slice [$block findInst "gen_slice\\\[$k\\\].u_slice"]
    if {$slice eq "NULL"} {
        utl::error FLW 999 "top_link_repeaters: no slice $k"
    }
    set pins {}
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match lnk_* [[$iterm getMTerm] getName]]} {
            continue
        }
        # the far end: every other pin of the net
        set others 0
        set far_y 0.0
        set shared 0
        foreach other [$net getITerms] {
            if {[$other getInst] eq $slice} {
                continue
            }
            if {[[[$other getInst] getMaster] isBlock]} {
                set shared 1
            }
            lassign [[$other getInst] getLocation] ox oy
            set far_y [expr {$far_y + $oy}]
            incr others
        }
        if {$shared || !$others || [llength [$net getBTerms]]} {
            lappend kept [$net getName]
            continue
        }
        if {$far_y / $others < $north_y} {
            lappend kept [$net getName]
            continue
        }
        lappend pins [list [[$iterm getBBox] xMin] $iterm]
    }
    set j 0
    foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry pin_x iterm
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set net [$iterm getNet]
        set name "link_rep${k}_[[$iterm getMTerm] getName]"
        regsub -all {[\[\]]} $name _ name
        set output [$iterm isOutputSignal]
        # new nets, from the slice pin to the foot of the north region
        set chain {}
        for {set c $k} {$c < 8} {incr c} {
            lappend chain [odb::dbNet_create $block ${name}_n$c]
        }
        $iterm disconnect
        $iterm connect [lindex $chain 0]
        for {set c $k} {$c < 8} {incr c} {
            set spot [repeater_spot $c $k $j $x]
            set near [lindex $chain [expr {$c - $k}]]
            set far  [expr {$c < 7 ? [lindex $chain [expr {$c - $k + 1}]] : $net}]
            if {$output} {
                repeater ${name}_r$c $near $far $spot
            } else {
                repeater ${name}_r$c $far $near $spot
            }
            incr stages
        }
        # marked once every pin is on, since odb refuses a pin to a
        # dont_touch net
        foreach segment $chain {
            $segment setDoNotTouch 1
        }
        incr j
        incr made
    }
}
puts "top_link_repeaters: $made link nets, $stages repeaters ($cell); [llength $kept] nets kept as they were"
foreach name [lsort $kept] {
    puts "top_link_repeaters: kept $name"
}
