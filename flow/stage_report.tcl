# ==============================================================================
# stage_report.tcl
# Timing, clock and congestion summary of a stage
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
source $::env(FLOW_SCRIPTS)/tree_constraints.tcl

if { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report_file $::env(REPORT_DIR)/$::env(REPORT_STAGE)_summary.rpt
set report_stem $::env(REPORT_DIR)/$::env(REPORT_STAGE)

# ------------------------------------------------------------------------------
# Slack over both corners
# ------------------------------------------------------------------------------
sta::redirect_file_begin $report_file
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
foreach corner {slow fast} {
  puts "clock skew, corner $corner"
  report_clock_skew -setup -clocks clk -scenes $corner
  report_clock_latency -clocks clk -scenes $corner
}

# Slews on the scan_en tree propagate from its port only without the case.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end

report_checks -path_delay max -scene slow -group_path_count 20 -endpoint_path_count 1 \
  -format summary > ${report_stem}_setup_ends.rpt
report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 1 \
  > ${report_stem}_setup_path.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -endpoint_path_count 1 \
  -format summary > ${report_stem}_hold_ends.rpt
