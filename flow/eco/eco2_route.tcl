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

# Grown nets keep their old wires, which may run above M5. The detailed
# router routes a net with wire above its top layer anew, so that layer is
# raised to the highest old wire. eco2_check.py still holds every new wire to
# M1 to M5.
set tech [ord::get_db_tech]
set detail_top [$tech findLayer $top_layer]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] == "NULL" } {
    continue
  }
  $iterator begin [$net getWire]
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if { [$layer getRoutingLevel] > [$detail_top getRoutingLevel] } {
      set detail_top $layer
    }
  }
}
set detail_top [$detail_top getName]
if { $detail_top != $top_layer } {
  utl::warn FLW 1011 "ECO: grown nets have wires up to $detail_top, which the detailed route may use."
}

# ------------------------------------------------------------------------------
# Global and detailed route
# ------------------------------------------------------------------------------
global_route -verbose

# Antenna violations must be mended with metal alone, since a diode would be
# a new cell. The router's own option for that comes from its make include.
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $detail_top \
  -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 {*}$::env(ECO_ROUTE_ARGS)

if { ![design_is_routed] } {
  utl::error FLW 1007 "ECO: changed nets left unrouted."
}

write_def $::env(ECO_ROUTED_DEF)
