# ==============================================================================
# export_netlist.tcl
# Verilog netlist of a stage database
# ==============================================================================

read_db $::env(LAYOUT_ODB)
write_verilog $::env(LAYOUT_NETLIST)
