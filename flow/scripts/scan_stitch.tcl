# =============================================================================
# scan_stitch.tcl : scan chains ordered by placement and stitched
# =============================================================================
# Sourced by place_release.tcl after global placement. A chain is a
# scan_in bit that drives nothing and the scan_out bit of the same index that
# a tie cell drives. Chains never mix clock domains.

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_limit 250

# -----------------------------------------------------------------------------
# Clock domain of a flop
# -----------------------------------------------------------------------------
# Walks from a clock pin back through clock gates, buffers and inverters to
# the input port that sources it.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A constant output of the RTL reaches its port through synthesis buffers.
proc tied_off {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 1
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match TIE* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Removes the buffers and tie cell left driving nothing.
proc drop_dangling {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} {
            return
        }
        set driver [driver_of $net]
        set next NULL
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm A] getNet]
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# -----------------------------------------------------------------------------
# Free chains
# -----------------------------------------------------------------------------
set chains {}
foreach port [$block getBTerms] {
    if {![regexp {^scan_in(\[([0-9]+)\])?$} [$port getName] -> bracket index]} {
        continue
    }
    set in_net [$port getNet]
    if {[llength [$in_net getITerms]]} {
        continue
    }
    set out_name [expr {$bracket eq "" ? "scan_out" : "scan_out\[$index\]"}]
    set out_port [$block findBTerm $out_name]
    if {$out_port eq "NULL"} {
        utl::error FLW 911 "scan_stitch: [$port getName] has no $out_name"
    }
    if {![tied_off [$out_port getNet]]} {
        utl::error FLW 912 "scan_stitch: $out_name carries logic, but [$port getName] is free"
    }
    lappend chains [list [expr {$index eq "" ? 0 : $index}] $in_net $out_port]
}
set chains [lsort -integer -index 0 $chains]
if {![llength $chains]} {
    utl::error FLW 913 "scan_stitch: no free scan_in port"
}

# -----------------------------------------------------------------------------
# Scan flops by domain
# -----------------------------------------------------------------------------
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
        utl::error FLW 914 "scan_stitch: the clock of [$inst getName] comes from no port"
    }
    dict lappend domains $source $inst
}

# Synchronizer first stages, found by name, are followed in their chain by the
# flop they feed, so that a first stage never ends a chain or feeds another
# flop through the chain.
set first_stages {}
if {[info exists ::env(NETTLE_SYNC_FIRST_STAGE)] && $::env(NETTLE_SYNC_FIRST_STAGE) ne ""} {
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] &&
            [string match $::env(NETTLE_SYNC_FIRST_STAGE) [$inst getName]]} {
            lappend first_stages $inst
        }
    }
    if {![llength $first_stages]} {
        utl::error FLW 915 "scan_stitch: no flop matches $::env(NETTLE_SYNC_FIRST_STAGE)"
    }
}

proc second_stage {first} {
    set net [[$first findITerm QN] getNet]
    foreach hop {0 1} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [string match SDF* [[$inst getMaster] getName]]} {
                return $inst
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    utl::error FLW 916 "scan_stitch: no second stage found after [$first getName]"
}

# -----------------------------------------------------------------------------
# Chains per domain
# -----------------------------------------------------------------------------
# Each domain gets enough chains to stay within the limit, and the rest go to
# the domains with the longest chains. Domains take their chains in the order
# of their clock ports' names, so the top's apb_clk chain is chain 0.
set domains [dict create {*}[lsort -stride 2 -index 0 $domains]]
set spare [llength $chains]
set share [dict create]
dict for {source flops} $domains {
    set count [expr {max(1, int(ceil([llength $flops] / double($chain_limit))))}]
    dict set share $source $count
    incr spare -$count
}
if {$spare < 0} {
    set counts [dict map {source flops} $domains { llength $flops }]
    utl::error FLW 917 "scan_stitch: [llength $chains] chains cannot hold $counts flops at $chain_limit a chain"
}
while {$spare > 0} {
    set longest ""
    dict for {source flops} $domains {
        set length [expr {[llength $flops] / double([dict get $share $source])}]
        if {$longest eq "" || $length > $best} {
            set longest $source
            set best    $length
        }
    }
    dict incr share $longest
    incr spare -1
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------
# A domain's flops are cut into as many groups as it has chains by halving
# the longer side of their bounding box, so each chain keeps to one patch of
# the die. Each chain runs out along the west or south half of its patch and
# comes back along the other half.
proc by_x {inst} { lindex [$inst getLocation] 0 }
proc by_y {inst} { lindex [$inst getLocation] 1 }

proc long_axis {flops} {
    set xs [lmap flop $flops { by_x $flop }]
    set ys [lmap flop $flops { by_y $flop }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {$width >= $height ? "by_x" : "by_y"}]
}

proc sorted_by {axis flops} {
    lsort -command [list apply {{axis a b} {expr {[$axis $a] - [$axis $b]}}} $axis] $flops
}

proc patches {flops count} {
    if {$count <= 1} {
        return [list $flops]
    }
    set sorted [sorted_by [long_axis $flops] $flops]
    set first  [expr {$count / 2}]
    set cut    [expr {int(round([llength $sorted] * double($first) / $count))}]
    return [concat [patches [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                   [patches [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc location_order {flops} {
    set along  [long_axis $flops]
    set across [expr {$along eq "by_x" ? "by_y" : "by_x"}]
    set sorted [sorted_by $across $flops]
    set middle [expr {[llength $sorted] / 2}]
    set out    [sorted_by $along [lrange $sorted 0 [expr {$middle - 1}]]]
    set back   [lreverse [sorted_by $along [lrange $sorted $middle end]]]
    return [concat $out $back]
}

# The clock gates between a flop's clock pin and its port, nearest first.
proc clock_gates {inst} {
    set gates {}
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates [$gate getName]
            set net [[$gate findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$gate findITerm A] getNet]
        } else {
            break
        }
    }
    return $gates
}

proc centroid {axis flops} {
    set sum 0.0
    foreach flop $flops {
        set sum [expr {$sum + [$axis $flop]}]
    }
    return [expr {$sum / [llength $flops]}]
}

# Within a chain, the flops of one clock gate follow each other, and runs
# behind more gates come first. A gated branch's clock arrives later than the
# free register tree (138 ps on average and up to 213 ps at the slow corner
# in run S10, where each gate hangs on a leaf of that tree), so a chain that
# steps from a free flop to a gated one needs that much hold delay on the
# scan input, and a chain that steps the other way needs none. Ordered by location alone, the chains of S9 stepped so
# often that 9,142 of its 11,547 hold buffers drove scan inputs. Runs of
# equal depth follow their centroids along the patch's long axis.
proc chain_order {flops} {
    set runs [dict create]
    foreach flop $flops {
        dict lappend runs [clock_gates $flop] $flop
    }
    set along [long_axis $flops]
    set keyed {}
    dict for {gates members} $runs {
        lappend keyed [list [llength $gates] [centroid $along $members] $gates]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -decreasing -index 0 $keyed]
    set order {}
    foreach entry $keyed {
        lappend order {*}[location_order [dict get $runs [lindex $entry 2]]]
    }
    # A chain's first flop is a port register in every mode, since its scan
    # input comes from a port, and port registers must arrive within 5% of
    # the period of their mean. The free flop nearest the first gated one
    # heads the chain, so that only that one step needs hold delay.
    if {[dict exists $runs {}] && [llength $order] > [llength [dict get $runs {}]]} {
        set lead [lindex $order 0]
        set best ""
        foreach flop [dict get $runs {}] {
            set distance [expr {abs([by_x $flop] - [by_x $lead]) + abs([by_y $flop] - [by_y $lead])}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set head $flop
            }
        }
        set order [linsert [lsearch -all -inline -not -exact $order $head] 0 $head]
    }
    return $order
}

set second_of [dict create]
foreach first $first_stages {
    dict set second_of [$first getName] [second_stage $first]
}
set seconds [dict values $second_of]

set ordered {}
dict for {source flops} $domains {
    set count [dict get $share $source]
    set free {}
    foreach flop $flops {
        if {$flop ni $seconds} {
            lappend free $flop
        }
    }
    # A patch of gated flops alone borrows the nearest free flop of another
    # patch, which then heads its chain.
    set patch_list [patches $free $count]
    for {set index 0} {$index < [llength $patch_list]} {incr index} {
        set patch [lindex $patch_list $index]
        if {[lsearch -exact [lmap flop $patch { llength [clock_gates $flop] }] 0] >= 0} {
            continue
        }
        set x [centroid by_x $patch]
        set y [centroid by_y $patch]
        set best ""
        for {set other 0} {$other < [llength $patch_list]} {incr other} {
            set members [lindex $patch_list $other]
            set candidates [lsearch -all -inline -not -exact [lmap flop $members { expr {[llength [clock_gates $flop]] ? "" : $flop} }] ""]
            if {$other == $index || [llength $candidates] < 2} {
                continue
            }
            foreach flop $candidates {
                set distance [expr {abs([by_x $flop] - $x) + abs([by_y $flop] - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set lender $other
                    set borrowed $flop
                }
            }
        }
        if {$best ne ""} {
            lset patch_list $lender [lsearch -all -inline -not -exact [lindex $patch_list $lender] $borrowed]
            lset patch_list $index [linsert $patch 0 $borrowed]
        }
    }
    foreach patch $patch_list {
        set order {}
        foreach flop [chain_order $patch] {
            lappend order $flop
            if {[dict exists $second_of [$flop getName]]} {
                lappend order [dict get $second_of [$flop getName]]
            }
        }
        if {[llength $order] > $chain_limit} {
            utl::error FLW 918 "scan_stitch: a chain of $source holds [llength $order] flops"
        }
        lappend ordered [list $source $order]
    }
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
set gate_master [$db findMaster $::env(NETTLE_SCAN_GATE)]
set buffer_master [$db findMaster $::env(NETTLE_SCAN_BUFFER)]
if {$gate_master eq "NULL" || $buffer_master eq "NULL"} {
    utl::error FLW 919 "scan_stitch: no cell $::env(NETTLE_SCAN_GATE) or $::env(NETTLE_SCAN_BUFFER)"
}
set enable_net  [[$block findBTerm scan_en] getNet]

# Each scan port meets a buffer of its own at its pin, as every other port
# does; the chain's wire then starts or ends at that buffer.
proc port_buffer {block master port name} {
    set inst [odb::dbInst_create $block $master $name]
    set box [$port getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    return $inst
}
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

foreach chain $chains domain_order $ordered {
    lassign $chain index in_net out_port
    lassign $domain_order source order

    set in_port [lindex [$in_net getBTerms] 0]
    set in_buffer [port_buffer $block $buffer_master $in_port "scan_in_buffer_$index"]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_chain_$index"]
    [$in_buffer findITerm Y] connect $previous
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            $output connect $net
        }
        set previous [$output getNet]
    }

    # The port leaves the tied net of the RTL, which may hold every scan_out
    # bit. The last flop drives it through an AND with scan_en, so scan_out
    # stays low outside shift as the RTL's tie did.
    set tie_net [$out_port getNet]
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out_chain_$index"]
    $out_port connect $out_net
    drop_dangling $tie_net

    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    $gate setLocation {*}[[lindex $order end] getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable_net
    set gate_net [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $gate_net
    set out_buffer [port_buffer $block $buffer_master $out_port "scan_out_buffer_$index"]
    [$out_buffer findITerm A] connect $gate_net
    [$out_buffer findITerm Y] connect $out_net

    puts $report [format "chain %3d  clock %-8s  flops %4d  first %s  last %s" \
        $index $source [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

set total 0
set longest 0
foreach domain_order $ordered {
    set length [llength [lindex $domain_order 1]]
    incr total $length
    set longest [expr {max($longest, $length)}]
}
puts "scan_stitch: $total flops in [llength $chains] chains, longest $longest"
