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
# A slice's chains run straight south to ports beneath its own scan pins,
# each port offset by its slice's number within a few um. Placed anywhere on
# the east half, these 720 wires crossed the lower slices on M7 within about
# 140 um (run T13's first-pass congestion map). The top's own chains and
# scan_en keep the scan region.
proc slice_scan_pin {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_* [[$iterm getMTerm] getName]]} {
            return $iterm
        }
    }
    return ""
}

proc slice_number {inst} {
    if {![regexp {gen_slice\\?\[([0-9]+)\\?\]} [$inst getName] -> number]} {
        utl::error FLW 952 "top_pins: no slice number in [$inst getName]"
    }
    return $number
}

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set tracks [lsort -integer -unique [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]]
set south  [expr {double([[$block getDieArea] yMin]) / $units}]
set region_scan {}
set aligned 0
foreach port [port_names {scan_in* scan_out*}] {
    set iterm [slice_scan_pin $port]
    if {$iterm eq ""} {
        lappend region_scan $port
        continue
    }
    set box    [$iterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set target [expr {round(($centre + ([slice_number [$iterm getInst]] - 3.5) * 0.432) * $units)}]
    set track  [lindex $tracks [expr {max(0, [lsearch -sorted -integer -bisect $tracks $target])}]]
    place_pin -pin_name $port -layer M5 -location [list [expr {double($track) / $units}] $south] \
        -pin_size {0.024 0.168} -force_to_die_boundary
    incr aligned
}
utl::info FLW 953 "top_pins: $aligned scan ports beneath their slices' scan pins"
set_io_pin_constraint -region [pin_region scan] -pin_names [concat [port_names {scan_en}] $region_scan]
