# ==============================================================================
# trunk_routing.tcl
# Clock trunk nets held to M5 to M7 in laypnr
# ==============================================================================

# The global router keeps clock nets to the clock layers, but the detailed
# router left those guides on M4 for short trunk nets between neighbouring
# cells (3.8 um from a level-3 clock gate to its first buffer). Each trunk net
# is given the clock layers as its own range, which laypnr's routers keep to
# outside the ways into pins.
source $::env(FLOW_SCRIPTS)/clock_trunk.tcl

set_net_routing -layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  [get_nets $clock_trunk_nets]
utl::info FLW 972 "Held [llength $clock_trunk_nets] clock trunk nets to $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)."
