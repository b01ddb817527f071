# =============================================================================
# write_netlist.tcl : Verilog netlist of an OpenROAD database
# =============================================================================
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
