# =============================================================================
# top_floorplan.tcl : slice column and the top's logic regions
# =============================================================================
# MACRO_PLACEMENT_TCL hook of nettle_l2. Slots and regions come from plan.py;
# slices and register groups are found by master and instance name.

set plan_file $::env(OBJECTS_DIR)/top_plan.tcl
exec $::env(PYTHON_EXE) $::env(NETTLE_ROOT)/flow/floorplan/plan.py top \
    --slice-lef $::env(NETTLE_SLICE_LEF) --out $plan_file
source $plan_file

set block [ord::get_db_block]

proc microns {value} {
    return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------
# Slice k carries index k in its instance name and goes to slot k, slice 0
# at the south, all in the same orientation.
set slices [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "l2_slice"} {
        continue
    }
    if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> number]} {
        utl::error FLW 941 "top_floorplan: no slice index in [$inst getName]"
    }
    dict set slices $number [$inst getName]
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
    utl::error FLW 942 "top_floorplan: slices [lsort [dict keys $slices]], 0 to 7 expected"
}
dict for {number name} $slices {
    lassign [dict get $::plan_slots slice$number] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "top_floorplan: slice%d %s" $number $name]
}

# -----------------------------------------------------------------------------
# Logic regions
# -----------------------------------------------------------------------------
# The link agent's registers go to the north region beside the link pins,
# and the APB registers and counters to the south region beside theirs. The
# link agent's capture registers and probe and grant copies stand there too:
# their long wires to the slices then carry no logic, and the merge and
# route logic stays beside the pins. The counters' first event stage belongs
# by its slice and stays free, as do the port registers, which the strips
# between the pins and the slices hold. Each region is a fence for global
# placement only: place_release.tcl removes it, so that repair and clock
# buffers may go anywhere. Flat synthesis keeps names on registers alone, so
# the gates between them follow by wire length. Database names keep the
# netlist's escapes, so members are found by literal prefix.
proc region_for {name box prefixes exceptions} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [microns $x0] [microns $y0] [microns $x1] [microns $y1]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set inst_name [$inst getName]
        set member 0
        foreach prefix $prefixes {
            if {[string first $prefix $inst_name] == 0} {
                set member 1
                break
            }
        }
        foreach exception $exceptions {
            if {[string first $exception $inst_name] == 0} {
                set member 0
                break
            }
        }
        if {$member} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} {
        utl::error FLW 943 "top_floorplan: region $name holds no instance of $prefixes"
    }
    puts [format "top_floorplan: region %-7s %5d instances" $name $members]
}

region_for north [dict get $::plan_regions north] {u_link_agent.} {u_link_agent.u_request.slice_ready}
region_for south [dict get $::plan_regions south] {u_apb_regs. u_event_counters.} {
    u_event_counters.request_event
    u_event_counters.stale_event
    u_event_counters.unexpected_event
}
