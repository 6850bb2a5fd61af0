# =============================================================================
# write_netlist.tcl   Gate-level netlist of one layout database
# =============================================================================

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
