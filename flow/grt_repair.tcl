# ==============================================================================
# grt_repair.tcl
# Slew repair after the last timing repair at global route
# ==============================================================================

# Hold buffers and the setup repair come after the flow's own repair_design at
# this stage and leave some nets over the slew limit, so it runs once more.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

estimate_parasitics -global_routing
