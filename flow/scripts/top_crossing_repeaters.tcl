# =============================================================================
# top_crossing_repeaters.tcl : channel repeaters on north-to-south nets
# =============================================================================
# Sourced by place_release.tcl after top_link_repeaters.tcl, whose row and
# repeater procedures it uses. Each register named in NETTLE_CROSSING_REGS
# stands in the north region and drives logic in the south region, about
# 900 um away, in the cycle after it is clocked. Left to the resizer, the
# link agent's core_ready took 28 BUFx4f about 33 um apart on the lower
# layers and reached the APB hold gate's enable 514 ps late at placement
# (run T24). Such a net gets a repeater at the foot of the north region and
# in every channel, in the column of its driver, so that each stage drives
# one slice's height of straight M7, as the link nets do. The chain's nets
# are marked dont_touch.

set crossing_regs [expr {[info exists ::env(NETTLE_CROSSING_REGS)] ? $::env(NETTLE_CROSSING_REGS) : {}}]
set crossed 0
set crossing_stages 0
foreach reg $crossing_regs {
    set driver ""
    foreach inst [$block getInsts] {
        if {[string first $reg [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
            set driver $inst
            break
        }
    }
    if {$driver eq ""} {
        utl::error FLW 990 "top_crossing_repeaters: no register matches $reg"
    }
    set output ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq ""} {
        utl::error FLW 991 "top_crossing_repeaters: $reg drives no net"
    }
    set net [$output getNet]
    set box [$output getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]

    # loads south of the slice column move to the chain's far end
    set south_y [expr {[lindex [dict get $::plan_slots slice0] 1] * $units}]
    set far_loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output && [lindex [[$iterm getInst] getLocation] 1] < $south_y} {
            lappend far_loads $iterm
        }
    }
    if {![llength $far_loads]} {
        utl::error FLW 992 "top_crossing_repeaters: $reg has no load in the south region"
    }

    # foot of the north region, then channels 6 to 0
    set name "cross_rep$crossed"
    set far [odb::dbNet_create $block ${name}_far]
    foreach iterm $far_loads {
        $iterm disconnect
        $iterm connect $far
    }
    set input $net
    set chain {}
    for {set c 7} {$c >= 0} {incr c -1} {
        set out [expr {$c > 0 ? [odb::dbNet_create $block ${name}_n$c] : $far}]
        repeater ${name}_r$c $input $out [repeater_spot $c 0 1 $x]
        lappend chain $out
        set input $out
        incr crossing_stages
    }
    foreach segment $chain {
        $segment setDoNotTouch 1
    }
    puts [format "top_crossing_repeaters: %s at x = %.1f um, %d south loads behind 8 repeaters" \
        [$driver getName] [expr {$x / double($units)}] [llength $far_loads]]
    incr crossed
}
puts "top_crossing_repeaters: $crossed nets, $crossing_stages repeaters"
