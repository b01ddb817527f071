# =============================================================================
# top_link_buses.tcl : link buses spread over the slices' width
# =============================================================================
# A slice's link pins stand together over its data path (design review F1),
# and the global router keeps every bus in that window on its way north
# (design review F3). Each link net gets a buffer in the channel above its
# slice and one at the foot of the north region, both at an x position of
# its own, so that the bus jogs once in its own channel and runs straight
# north on M7 between the two. The positions of all eight slices' buses are
# interleaved over the slices' width.

source $::env(OBJECTS_DIR)/top_plan.tcl

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set slice_master [[ord::get_db] findMaster l2_slice]
set slice_width  [expr {[$slice_master getWidth] / double($units)}]
set slice_height [expr {[$slice_master getHeight] / double($units)}]

# A buffer placed at x, y (um) from net input to net output
proc bus_buffer {name input output x y} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $::bus_master $name]
    $inst setLocation [expr {int(round($x * $units))}] [expr {int(round($y * $units))}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
}
set ::bus_master $master

# -----------------------------------------------------------------------------
# Link nets of each slice
# -----------------------------------------------------------------------------
set nets {}
set shared 0
for {set number 0} {$number < 8} {incr number} {
    set slice [$block findInst "gen_slice\\\[$number\\\].u_slice"]
    if {$slice eq "NULL"} {
        utl::error FLW 995 "top_link_buses: no slice $number"
    }
    set pins {}
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match lnk_* [[$iterm getMTerm] getName]]} {
            continue
        }
        set slices 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq "l2_slice"} {
                incr slices
            }
        }
        if {$slices > 1} {
            incr shared
            continue
        }
        lappend pins [list [[$iterm getBBox] xMin] $iterm]
    }
    foreach entry [lsort -integer -index 0 $pins] {
        lappend nets [list $number [lindex $entry 1]]
    }
}
if {![llength $nets]} {
    utl::error FLW 996 "top_link_buses: no link net"
}

# -----------------------------------------------------------------------------
# Buffers
# -----------------------------------------------------------------------------
# Slice k's j-th net takes slot 8 j + k, so every slice's buses spread over
# the whole width and each channel's jogs split both ways.
lassign [dict get $::plan_slots slice0] left
lassign [dict get $::plan_slots slice7] - top_y
set north_y [expr {$top_y + $slice_height + 3.0}]
set per_slice [expr {int(ceil([llength $nets] / 8.0))}]
set pitch [expr {($slice_width - 4.0) / (8.0 * $per_slice)}]
set index [dict create]
set made 0
foreach entry $nets {
    lassign $entry number iterm
    dict incr index $number
    set slot [expr {8 * ([dict get $index $number] - 1) + $number}]
    set x [expr {$left + 2.0 + ($slot + 0.5) * $pitch}]
    lassign [dict get $::plan_slots slice$number] - slice_y
    set channel_y [expr {$slice_y + $slice_height + 3.0}]
    set net [$iterm getNet]
    set name "link_bus${number}_[[$iterm getMTerm] getName]"
    regsub -all {[\[\]]} $name _ name
    set pin_net [odb::dbNet_create $block ${name}_pin]
    set middle $net
    if {$number < 7} {
        set middle [odb::dbNet_create $block ${name}_mid]
    }
    $iterm disconnect
    $iterm connect $pin_net
    if {[$iterm isOutputSignal]} {
        bus_buffer ${name}_a $pin_net $middle $x $channel_y
        if {$number < 7} {
            bus_buffer ${name}_b $middle $net $x $north_y
        }
    } else {
        if {$number < 7} {
            bus_buffer ${name}_b $net $middle $x $north_y
        }
        bus_buffer ${name}_a $middle $pin_net $x $channel_y
    }
    incr made
}
puts "top_link_buses: $made link nets spread at a pitch of [format %.3f $pitch] um, $shared nets shared by slices left as they were"
