# =============================================================================
# top_pins.tcl : cluster pin groups held to their edges
# =============================================================================
# PRE_IO_PLACEMENT_TCL hook of nettle_l2. Each slice's crossbar bits sit on
# the west and east edges beside that slice.

source $::env(OBJECTS_DIR)/top_plan.tcl

proc pin_region {group} {
    lassign [dict get $::plan_pins $group] edge low high
    return [format "%s:%.3f-%.3f" $edge $low $high]
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            utl::error FLW 951 "top_pins: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary [lmap port $ports { get_name $port }]]
    }
    return $names
}

# -----------------------------------------------------------------------------
# West and east: crossbar ports by slice
# -----------------------------------------------------------------------------
# Slice k owns bits k*W to k*W+W-1 of every packed bus of width 8*W.
proc bits_of_slice {prefix number} {
    set buses [dict create]
    foreach name [port_names [list ${prefix}*]] {
        regexp {^([^\[]+)(\[([0-9]+)\])?$} $name -> base bracket index
        dict lappend buses $base [list $name [expr {$index eq "" ? 0 : $index}]]
    }
    set names {}
    dict for {base bits} $buses {
        set width [expr {[llength $bits] / 8}]
        foreach bit $bits {
            lassign $bit name index
            if {$index / $width == $number} {
                lappend names $name
            }
        }
    }
    return $names
}

for {set number 0} {$number < 8} {incr number} {
    set_io_pin_constraint -region [pin_region request$number]  -pin_names [bits_of_slice req_ $number]
    set_io_pin_constraint -region [pin_region response$number] -pin_names [bits_of_slice rsp_ $number]
}

# -----------------------------------------------------------------------------
# West middle: core clock and reset
# -----------------------------------------------------------------------------
set_io_pin_constraint -region [pin_region clock] -pin_names [port_names {clk rst_n}]

# -----------------------------------------------------------------------------
# North: coherent link
# -----------------------------------------------------------------------------
set_io_pin_constraint -region [pin_region link] -pin_names [port_names {lnk_*}]

# -----------------------------------------------------------------------------
# South: APB and scan
# -----------------------------------------------------------------------------
set_io_pin_constraint -region [pin_region apb]  -pin_names [port_names {apb_*}]
set_io_pin_constraint -region [pin_region scan] -pin_names [port_names {scan_en scan_in* scan_out*}]
