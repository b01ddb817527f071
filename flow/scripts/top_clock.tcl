# =============================================================================
# top_clock.tcl : core clock trunk of the cluster and its taps
# =============================================================================
# PRE_CTS_TCL hook of nettle_l2. The clock enters at the middle of the west
# edge and runs east in the channel between slices 3 and 4 to the centre
# line, then north and south along it. A node in every channel drives the
# slice below it through one buffer and, through a short delay line, the tap
# that the tree builder grows the channel's local tree from. The delay line makes up
# for the slice's own insertion delay, so that the slices' registers and the
# top's registers are clocked together. Each channel has three taps behind
# its line: one in the west port strip, one in the east port strip and one
# at the centre line for the rest, so that no tap's sinks lie on both sides
# of the slices. Only the taps and the clock gates' outputs are given to the
# tree builder; the trunk is left as built here.

source $::env(OBJECTS_DIR)/top_plan.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set units  [$block getDbUnitsPerMicron]
set trunk  [$db findMaster BUFx12_ASAP7_75t_R]
set delay  [$db findMaster BUFx2_ASAP7_75t_R]
set stages $::env(NETTLE_TAP_DELAY_STAGES)

proc microns {value} {
    return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# A buffer placed at x, y (um) that takes net input and drives a new net.
proc trunk_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block $master $name]
    $inst setLocation [microns $x] [microns $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set pin_box    [$clock_port getBBox]
set pin_y      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]

lassign [dict get $::plan_slots slice0] slice_x slice0_y
set slice_master [$db findMaster l2_slice]
set slice_width  [expr {[$slice_master getWidth] / double($units)}]
set slice_height [expr {[$slice_master getHeight] / double($units)}]
set spine_x      [expr {$slice_x + $slice_width / 2.0 + 3.0}]
set die_width    [expr {[[$block getDieArea] xMax] / double($units)}]
set west_edge    [expr {$slice_x - $::plan_halo}]
set east_edge    [expr {$slice_x + $slice_width + $::plan_halo}]
# the strip taps stand in the middle of each port strip
set west_tap_x   [expr {$west_edge / 2.0}]
set east_tap_x   [expr {($east_edge + $die_width) / 2.0}]

# channel c lies below slice c; channel 8 lies above slice 7
set channel_y {}
for {set number 0} {$number < 8} {incr number} {
    lassign [dict get $::plan_slots slice$number] x y
    lappend channel_y [expr {$y - $::plan_halo - 1.5}]
}
lappend channel_y [expr {$y + $slice_height + $::plan_halo + 1.5}]

# -----------------------------------------------------------------------------
# Trunk: west pin to the centre line in channel 4, then one arm each way
# -----------------------------------------------------------------------------
set centre_y [lindex $channel_y 4]
set net [trunk_buffer clk_trunk_root $trunk $clock_net 3.0 $pin_y]
set steps [expr {max(1, int(ceil(($spine_x - 3.0) / 100.0)))}]
for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {3.0 + ($spine_x - 3.0) * $step / $steps}]
    set net [trunk_buffer clk_trunk_west$step $trunk $net $x $centre_y]
}
set centre_net $net

# Each arm buffer stands two channels from the centre and serves four
# channels, so no node is more than two channels from its driver.
set south_arm [trunk_buffer clk_trunk_south $trunk $centre_net $spine_x [lindex $channel_y 2]]
set north_arm [trunk_buffer clk_trunk_north $trunk $centre_net $spine_x [lindex $channel_y 6]]
set centre_arm [trunk_buffer clk_trunk_centre $trunk $centre_net $spine_x $centre_y]

# -----------------------------------------------------------------------------
# Nodes, delay lines and taps
# -----------------------------------------------------------------------------
set node_nets {}
set tap_nets  {}
set west_nets {}
set east_nets {}
for {set channel 0} {$channel <= 8} {incr channel} {
    set y [lindex $channel_y $channel]
    if {$channel < 4} {
        set arm $south_arm
    } elseif {$channel == 4} {
        set arm $centre_arm
    } else {
        set arm $north_arm
    }
    set node [trunk_buffer clk_node$channel $trunk $arm $spine_x $y]
    lappend node_nets [trunk_buffer clk_slice$channel $trunk $node [expr {$spine_x - 2.0}] $y]
    set net $node
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set net [trunk_buffer clk_delay${channel}_$stage $delay $net [expr {$spine_x + 2.0 * $stage}] $y]
    }
    # the line's end drives the three taps through one BUFx12, so that the
    # last BUFx2 stage sees a single load
    set fan [trunk_buffer clk_fan$channel $trunk $net [expr {$spine_x + 2.0 * ($stages + 1)}] $y]
    lappend tap_nets  [trunk_buffer clk_tap$channel  $trunk $fan [expr {$spine_x - 3.0}] $y]
    lappend west_nets [trunk_buffer clk_tapw$channel $trunk $fan $west_tap_x $y]
    lappend east_nets [trunk_buffer clk_tape$channel $trunk $fan $east_tap_x $y]
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------
# A slice's clock pin is at the middle of its north edge, on the slice
# buffer of the channel above it. Every other sink joins a tap of the nearest
# channel, the west strip tap west of the slices, the east strip tap east of
# them and the centre tap over them; the regions north and south go to the
# outer channels.
set moved 0
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[$inst getName] in {clk_trunk_root}} {
        continue
    }
    if {[[$inst getMaster] getName] eq "l2_slice"} {
        if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> number]} {
            utl::error FLW 971 "top_clock: no slice index in [$inst getName]"
        }
        $iterm disconnect
        $iterm connect [lindex $node_nets [expr {$number + 1}]]
        incr moved
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x / double($units)}]
    set y [expr {$y / double($units)}]
    set nearest 0
    for {set channel 1} {$channel <= 8} {incr channel} {
        if {abs($y - [lindex $channel_y $channel]) < abs($y - [lindex $channel_y $nearest])} {
            set nearest $channel
        }
    }
    if {$x < $west_edge} {
        set taps $west_nets
    } elseif {$x > $east_edge} {
        set taps $east_nets
    } else {
        set taps $tap_nets
    }
    $iterm disconnect
    $iterm connect [lindex $taps $nearest]
    incr moved
}
puts "top_clock: $moved sinks moved onto 9 nodes and 27 taps, $stages delay stages a channel"

# -----------------------------------------------------------------------------
# Trunk held in place
# -----------------------------------------------------------------------------
# The tree builder clones the driver of a listed net whose sinks lie in
# clusters farther apart than the longest wire, unless the driver is fixed,
# and builds no tree under the clones. A tap in the centre channel reaches
# both port strips, so in T14 each tap's east strip registers (155) and
# channel 4's west strip registers (416) hung on one BUFx12 clone each, with
# up to 1.15 ns of slew. The trunk is therefore legalized and made FIRM here,
# and each strip has taps of its own.
detailed_placement
set fixed 0
foreach inst [$block getInsts] {
    if {[regexp {^clk_(trunk|node|slice|delay|fan|tap)} [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
puts "top_clock: $fixed trunk buffers legalized and fixed"

# -----------------------------------------------------------------------------
# Tree builder arguments
# -----------------------------------------------------------------------------
# Nets behind clock gates get a tree only if they are listed. The APB clock
# gets the stock tree from its pin.
set tree_nets [lmap net [concat $tap_nets $west_nets $east_nets] { $net getName }]
lappend tree_nets [[[$block findBTerm apb_clk] getNet] getName]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
# The tree builder splits -clk_nets at spaces and looks the names up as the
# database spells them, escapes included, so the list goes as one string.
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST)]
