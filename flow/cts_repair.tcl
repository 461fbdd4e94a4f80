# ==============================================================================
# cts_repair.tcl
# Timing repair on the built clock tree
# ==============================================================================

source $::env(FLOW_SCRIPTS)/tree_constraints.tcl
source $::env(FLOW_SCRIPTS)/trunk_padding.tcl

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Tree cells to LVT
# ------------------------------------------------------------------------------
# The tree builder takes its buffers from the SLVT family, whose internal
# energy per edge is about a fifth above that of LVT. Tree cells switch every
# cycle, so each goes to the LVT cell of its size before the repair times the
# tree.
set swapped 0
foreach inst [get_cells clkbuf_*] {
  set master [get_property $inst ref_name]
  if { [string match *_ASAP7_75t_SL $master] } {
    replace_cell $inst [lindex [get_lib_cells */[string map {_75t_SL _75t_L} $master]] 0]
    incr swapped
  }
}
puts "Tree cells to LVT: $swapped"

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
