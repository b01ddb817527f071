# =============================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# =============================================================================
# POST_FLOORPLAN_TCL hook. Every DFF[HL]QN flop becomes the SDF[HL] flop of the
# same drive and threshold voltage, with its scan enable on the scan_en port.
# Scan-in pins stay open until scan_stitch.tcl orders the chains.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    utl::error FLW 901 "scan_swap: the design has no connected scan_en port"
}
set enable_net [$enable_port getNet]

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
        if {[string match DFF* $master]} {
            utl::error FLW 902 "scan_swap: [$inst getName] is a $master, which has no scan twin"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 903 "scan_swap: no SDF${edge}x${drive}_ASAP7_75t_$vt for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

puts "scan_swap: $swapped flops swapped to scan flops"

# -----------------------------------------------------------------------------
# Constraints again
# -----------------------------------------------------------------------------
# A replaced flop leaves every exception that names one of its pins, which
# write_sdc would then write without its -to list. The constraints are
# cleared and read again from the committed SDC, which finds the scan flops
# under the same names.
sta::clear_sta
read_sdc $::env(NETTLE_SDC)
