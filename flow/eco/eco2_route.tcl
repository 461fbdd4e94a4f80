# ==============================================================================
# eco2_route.tcl
# Routing of the changed nets beside the held wiring
# ==============================================================================

# Every net but the changed ones is special wiring in this DEF, so the routers
# see its wires and vias as fixed shapes and cannot move them.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

# ------------------------------------------------------------------------------
# Layers of the change
# ------------------------------------------------------------------------------
# The masks from V5 up are held, so the change stays on M2 to M5, clock leaf
# nets included. Pin access may still use M1.
set bottom_layer $::env(MIN_ROUTING_LAYER)
set top_layer M5
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.25

# ------------------------------------------------------------------------------
# Global and detailed route
# ------------------------------------------------------------------------------
global_route -verbose

# Antenna violations must be mended with metal alone, since a diode would be
# a new cell. The router's own option for that comes from its make include.
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 {*}$::env(ECO_ROUTE_ARGS)

if { ![design_is_routed] } {
  utl::error FLW 1007 "ECO: changed nets left unrouted."
}

write_def $::env(ECO_ROUTED_DEF)
