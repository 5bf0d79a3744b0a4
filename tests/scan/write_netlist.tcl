# ==============================================================================
# write_netlist.tcl
# Writes the logical netlist of a placed database
# ==============================================================================

read_db $::env(SCAN_ODB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $::env(SCAN_NETLIST)
