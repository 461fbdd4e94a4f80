# ==============================================================================
# route_eco.tcl
# Routed-database ECO for the last timing misses
# ==============================================================================

source $::env(FLOW_SCRIPTS)/estimate_rules.tcl

orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

source $::env(FLOW_SCRIPTS)/tree_constraints.tcl
source $::env(FLOW_SCRIPTS)/trunk_padding.tcl
source $::env(TRUNK_ROUTING_TCL)

# Tree nets above the clock slew aim, ahead of the repair, which then times
# the stronger drivers
source $::env(FLOW_SCRIPTS)/clock_slew_repair.tcl

# scan_en stays live during the repair, so that the slew of its tree is
# propagated from the port as sign-off propagates it.
unset_case_analysis [get_ports scan_en]

# Setup, hold, slew and capacitance on extracted wires. Each round is routed
# and extracted again, and undone when it loses. The quick extraction here read
# the two worst macro data pins about 9% under sign-off's slew, so slew and
# capacitance keep 12% in hand. Two rounds left four level-2 macro pins at
# 74 to 104 ps at sign-off, on nets that detour round the level-2 channel,
# because the second round was undone; four rounds cleared them.
repair_routed_timing -rounds 4 -hold_margin 2 \
  -design_args [list -slew_margin 12 -cap_margin 12] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Clock trunk nets that the router took below M5
source $::env(FLOW_SCRIPTS)/clock_reroute.tcl

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -violators
