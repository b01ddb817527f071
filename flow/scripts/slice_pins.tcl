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
set_io_pin_constraint -region [pin_region link_west] \
    -pin_names [port_names {rst_n enable lnk_prb_* lnk_gnt_* sweep_done evt_* lnk_req_*}]
set_io_pin_constraint -region [pin_region link_east] -pin_names [port_names {lnk_rsp_*}]
set_io_pin_constraint -region [pin_region clock] -pin_names [port_names {clk}]

# -----------------------------------------------------------------------------
# South: scan
# -----------------------------------------------------------------------------
set_io_pin_constraint -region [pin_region scan] -pin_names [port_names {scan_en scan_in* scan_out*}]
