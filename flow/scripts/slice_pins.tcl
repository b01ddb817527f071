# =============================================================================
# slice_pins.tcl : slice pin groups held to their edges
# =============================================================================
# PRE_IO_PLACEMENT_TCL hook. Regions come from plan.py; place_pins then orders
# each bus within its region.

source $::env(OBJECTS_DIR)/slice_plan.tcl

proc pin_region {group} {
    lassign [dict get $::plan_pins $group] edge low high
    return [format "%s:%.3f-%.3f" $edge $low $high]
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            utl::error FLW 931 "slice_pins: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary [lmap port $ports { get_name $port }]]
    }
    return $names
}

# -----------------------------------------------------------------------------
# West and east: crossbar ports
# -----------------------------------------------------------------------------
set_io_pin_constraint -region [pin_region request] -group -order \
    -pin_names [port_names {req_valid req_ready req_last req_opcode* req_id* req_addr* req_mask* req_data*}]
set_io_pin_constraint -region [pin_region response] -group -order \
    -pin_names [port_names {rsp_valid rsp_ready rsp_last rsp_opcode* rsp_id* rsp_data*}]

# -----------------------------------------------------------------------------
# North: link, reset and status, clock at the middle. The link inputs and
# the request channel west of the clock, the response channel east of it.
# -----------------------------------------------------------------------------
# The link pins are set at even steps along their regions, each on the
# nearest M5 track, in name order. Left to place_pins, the response channel
# gathered within 88 um, and at the top the seven lower slices' buses then
# need more M7 tracks than cross that width.
proc spread_pins {group names} {
    lassign [dict get $::plan_pins $group] edge low high
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M5]
    set grid  [$block findTrackGrid $layer]
    set tracks [lsort -integer -unique [$grid getGridX]]
    set units [$block getDbUnitsPerMicron]
    set y     [expr {$edge eq "top" ? [[$block getDieArea] yMax] : [[$block getDieArea] yMin]}]
    set step  [expr {($high - $low) / [llength $names]}]
    set index 0
    foreach name $names {
        set target [expr {round(($low + ($index + 0.5) * $step) * $units)}]
        set track [lindex $tracks [expr {max(0, [lsearch -sorted -integer -bisect $tracks $target])}]]
        place_pin -pin_name $name -layer M5 -location [list [expr {double($track) / $units}] [expr {double($y) / $units}]] \
            -pin_size {0.024 0.168} -force_to_die_boundary
        incr index
    }
}

spread_pins link_west [port_names {rst_n enable sweep_done evt_* lnk_req_* lnk_prb_* lnk_gnt_*}]
spread_pins link_east [port_names {lnk_rsp_*}]
set_io_pin_constraint -region [pin_region clock] -pin_names [port_names {clk}]

# -----------------------------------------------------------------------------
# South: scan
# -----------------------------------------------------------------------------
# Each chain's ports stand together, and the chains in index order from west
# to east, as the stitch lays out its patches. Placed together by place_pins,
# the 91 scan pins took the south-west corner's first 26 um, and every chain
# crossed the bank pairs to reach them.
set scan_names {scan_en}
foreach port [port_names {scan_in*}] {
    lappend scan_names $port [string map {scan_in scan_out} $port]
}
spread_pins scan $scan_names
