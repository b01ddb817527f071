# =============================================================================
# pre_cts.tcl : SRAM clock pins taken off before the tree is built
# =============================================================================
# PRE_CTS_TCL hook. The tree builder gives macros a tree of their own and
# balances it apart from the registers, which clocked SRAMs well ahead of
# the registers that feed them and cost hold buffers on every SRAM input.
# The SRAM clock pins are taken off the clock net here, and post_cts.tcl
# hangs each on the register tree next to it.

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} {
        continue
    }
    set pins [lmap name {clk wclk rclk} { $inst findITerm $name }]
    set pins [lsearch -all -inline -not $pins NULL]
    if {![llength $pins]} {
        utl::error FLW 961 "pre_cts: [$inst getName] has no clock pin"
    }
    foreach pin $pins {
        if {[$pin getNet] eq "NULL"} {
            utl::error FLW 963 "pre_cts: [$inst getName]/[[$pin getMTerm] getName] is not connected"
        }
        lappend ::sram_clock_pins [list $inst [[$pin getMTerm] getName]]
        $pin disconnect
    }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
