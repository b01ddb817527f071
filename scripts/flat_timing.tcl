# =============================================================================
# flat_timing.tcl : cluster timed flat across its slices
# =============================================================================
# Run with sta. Without FLAT_MODE it runs itself once for each mode and gives
# the verdict. Inputs come from the environment:
#   FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST   final netlists of the top and slice
#   FLAT_TOP_SPEF, FLAT_SLICE_SPEF         their parasitics
#   FLAT_OUT                               folder for the logs
#   FLAT_TRIAL=1                           no parasitics and ideal clocks, for
#                                          databases before the clock tree

set root     [file normalize [file dirname [info script]]/..]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set trial    [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL) eq "1"}]
set modes    {func shift}
set corners  {WC slow BC fast}

# =============================================================================
# Driver: one sta session for each mode
# =============================================================================
if {![info exists ::env(FLAT_MODE)]} {
    set label "flat-timing[expr {$trial ? " (trial, no parasitics, ideal clocks)" : ""}]:"
    file mkdir $::env(FLAT_OUT)
    set results {}
    set broken {}
    foreach mode $modes {
        set log $::env(FLAT_OUT)/flat_timing_$mode.log
        set ::env(FLAT_MODE) $mode
        catch {exec sta -no_splash -exit [info script] >& $log}
        set text [read [set handle [open $log]]][close $handle]
        set found [regexp -all -inline -line {^RESULT .*$} $text]
        if {[llength $found] != [llength $corners] / 2} {
            set reason [lindex [regexp -all -inline -line {^(?:Error|FAIL).*$} $text] 0]
            lappend broken "$mode ([expr {$reason eq "" ? "no result" : $reason}], see $log)"
        }
        lappend results {*}$found
    }
    if {[llength $broken]} {
        puts "$label FAIL, the check could not run: [join $broken {; }]"
        exit 1
    }

    # Worst setup and hold over modes and corners
    set worst {setup 1e9 hold 1e9}
    foreach line $results {
        lassign $line - mode corner setup_wns setup_tns hold_wns hold_tns
        puts [format "  %-5s %-2s  setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" \
            $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
        if {$setup_wns < [dict get $worst setup]} {
            dict set worst setup $setup_wns
            dict set worst setup_at "$mode $corner"
        }
        if {$hold_wns < [dict get $worst hold]} {
            dict set worst hold $hold_wns
            dict set worst hold_at "$mode $corner"
        }
    }
    set ok [expr {[dict get $worst setup] >= 0 && [dict get $worst hold] >= 0}]
    puts [format "%s %s, worst setup slack %.1f ps (%s), worst hold slack %.1f ps (%s)" $label \
        [expr {$ok ? "PASS" : "FAIL"}] [dict get $worst setup] [dict get $worst setup_at] \
        [dict get $worst hold] [dict get $worst hold_at]]
    exit [expr {$ok ? 0 : 1}]
}

# =============================================================================
# Session of one mode
# =============================================================================
set mode $::env(FLAT_MODE)
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST)]
if {!$trial} {
    lappend inputs $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF)
}
foreach path $inputs {
    if {$path eq "" || ![file exists $path]} {
        puts "FAIL missing input '$path'"
        exit 1
    }
}

# -----------------------------------------------------------------------------
# Libraries, slow as WC and fast as BC
# -----------------------------------------------------------------------------
# The file names are taken from the platform's config.mk, so that these are
# the libraries the flow reads. The folder holds more than one version of some.
proc platform_libs {corner} {
    set handle [open $::platform/config.mk]
    set lines [split [read $handle] "\n"]
    close $handle
    set start [lsearch -regexp $lines "^export ${corner}_NLDM_LIB_FILES_T\\s"]
    if {$start < 0} {
        puts "FAIL no ${corner}_NLDM_LIB_FILES_T in $::platform/config.mk"
        exit 1
    }
    set names {}
    for {set index $start} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        lappend names {*}[regexp -all -inline {[^/\s]+\.lib(?:\.gz)?} $line]
        if {![string match {*\\} $line]} {
            break
        }
    }
    return $names
}

set macros {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}
set libraries {}
foreach corner [dict keys $corners] {
    foreach vt {R L SL} {
        foreach name [platform_libs $corner] {
            dict lappend libraries $corner $platform/lib/NLDM/[string map [list PLACEHOLDER $vt] $name]
        }
    }
    foreach macro $macros {
        dict lappend libraries $corner $platform/lib/NLDM/$macro.lib
    }
}
foreach path [lsort -unique [concat {*}[dict values $libraries]]] {
    read_liberty $path
}

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design nettle_l2

set slices [get_cells -filter "ref_name == l2_slice" *]
if {[llength $slices] != 8} {
    puts "FAIL [llength $slices] instances of l2_slice linked, 8 expected"
    exit 1
}

# Every file goes into one set of parasitics named flat. Without a shared
# name, each read_spef replaces the one before, and only the last slice read
# keeps its parasitics.
set spef {}
if {!$trial} {
    read_spef -name flat $::env(FLAT_TOP_SPEF)
    foreach slice $slices {
        read_spef -name flat -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
    }
    set spef {-spef flat}
}

# One scene a corner, both in the session's single mode
foreach corner [dict keys $corners] {
    define_scene $corner -mode default -liberty [dict get $libraries $corner] {*}$spef
}

if {!$trial} {
    sta::redirect_string_begin
    report_parasitic_annotation -name flat -report_unannotated
    set annotation [sta::redirect_string_end]
    puts $annotation
    regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
    if {![info exists unannotated] || $unannotated > 0} {
        puts "FAIL [expr {[info exists unannotated] ? $unannotated : "unknown"}] drivers without parasitics"
        exit 1
    }
}

# -----------------------------------------------------------------------------
# Constraints of the mode
# -----------------------------------------------------------------------------
# The SDC measures port budgets from the mean clock arrival at the registers,
# here those of the slices too, once the tree is marked as built.
set ::clock_tree_built [expr {!$trial}]
set ::env(SIGNOFF_MODE) $mode
read_sdc $root/constraints/nettle_l2.sdc
if {!$trial} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
foreach corner [dict keys $corners] {
    set scene [sta::find_scene $corner]
    report_checks -path_delay max -scenes $corner
    report_checks -path_delay min -scenes $corner
    set values {}
    foreach side {max min} {
        lappend values [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    puts "RESULT $mode $corner [join [lmap value $values {format %.1f $value}]]"
}
