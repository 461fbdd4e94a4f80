# ==============================================================================
# grt_setup.tcl
# Constraints and layer capacity for global routing
# ==============================================================================

source $::env(FLOW_SCRIPTS)/estimate_rules.tcl

source $::env(FLOW_SCRIPTS)/tree_constraints.tcl
source $::env(FLOW_SCRIPTS)/trunk_padding.tcl

# The trunk nets get the clock layers as their own routing range. The setting
# is particular to the place-and-route tool, so its make include names the file.
source $::env(TRUNK_ROUTING_TCL)

# ------------------------------------------------------------------------------
# Layer capacity
# ------------------------------------------------------------------------------
# The platform holds back a quarter of every layer for pin access. Only M2 to
# M4 reach cell pins, and over the macro row M6 is the one horizontal layer,
# which that margin cuts to six tracks a gcell beside the centre gap. The
# placer reads the same values, so they are set here and not at the floorplan.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------
# The tree was kept from the placement repairs, and routed detours then take
# its leaf nets past the 70 ps slew limit. From here on the repairs may size
# and buffer it like any other net.
set scan_tree [get_cells scan_en_tree_*]
unset_dont_touch $scan_tree
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $scan_tree -filter "direction == output"]]

# Under case analysis the repairs see no transition on scan_en and take every
# slew in the tree from an ideal edge at the root. The case is lifted for the
# repairs of this stage, so the tree is sized for the slew that sign-off sees.
unset_case_analysis [get_ports scan_en]
