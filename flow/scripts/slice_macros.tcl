# =============================================================================
# slice_macros.tcl : slice macros placed on their planned slots
# =============================================================================
# MACRO_PLACEMENT_TCL hook. Slots come from plan.py; macros are found by
# master and connectivity, so that renamed instances still land in place.

set plan_file $::env(OBJECTS_DIR)/slice_plan.tcl
exec $::env(PYTHON_EXE) $::env(NETTLE_ROOT)/flow/floorplan/plan.py slice --out $plan_file
source $plan_file

set block [ord::get_db_block]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc place_on_slot {name slot} {
    lassign [dict get $::plan_slots $slot] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    puts [format "slice_macros: %-12s %s" $slot $name]
}

# -----------------------------------------------------------------------------
# Data banks
# -----------------------------------------------------------------------------
# The two macros of a bank share their address net, so pairs are found by it.
# Banks are numbered in the order of their instance names.
set data [instances_of fakeram_256x128]
if {[llength $data] != 8} {
    utl::error FLW 921 "slice_macros: [llength $data] fakeram_256x128 macros, 8 expected"
}
set banks [dict create]
foreach name $data {
    set net [[[$block findInst $name] findITerm "addr_in\[0\]"] getNet]
    dict lappend banks [$net getName] $name
}
set pairs [lsort -dictionary -index 0 [dict values $banks]]
if {[llength $pairs] != 4 || [llength [lsort -unique [lmap pair $pairs { llength $pair }]]] != 1} {
    utl::warn FLW 922 "slice_macros: data macros do not share address nets in pairs, pairing by name"
    set pairs {}
    foreach {low high} $data {
        lappend pairs [list $low $high]
    }
}
foreach pair $pairs number {0 1 2 3} {
    lassign $pair low high
    place_on_slot $low  bank${number}_west
    place_on_slot $high bank${number}_east
}

# -----------------------------------------------------------------------------
# Tag macro
# -----------------------------------------------------------------------------
set tag [instances_of fakeram7_64x256]
if {[llength $tag] != 1} {
    utl::error FLW 923 "slice_macros: [llength $tag] fakeram7_64x256 macros, 1 expected"
}
place_on_slot [lindex $tag 0] tag

# -----------------------------------------------------------------------------
# Operand queues
# -----------------------------------------------------------------------------
set queues [instances_of fakeregfile_64x64]
if {[llength $queues] != 2} {
    utl::error FLW 924 "slice_macros: [llength $queues] fakeregfile_64x64 macros, 2 expected"
}
place_on_slot [lindex $queues 0] queue_north
place_on_slot [lindex $queues 1] queue_south
