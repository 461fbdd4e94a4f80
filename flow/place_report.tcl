# ==============================================================================
# place_report.tcl
# Timing and congestion of the placed design
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report_dir $::env(REPORT_DIR)

# ------------------------------------------------------------------------------
# Setup at the slow corner, hold at both
# ------------------------------------------------------------------------------
report_worst_slack -max -digits 1 > $report_dir/place_summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/place_summary.rpt
report_tns -max -digits 1 >> $report_dir/place_summary.rpt
report_tns -min -digits 1 >> $report_dir/place_summary.rpt
report_design_area >> $report_dir/place_summary.rpt

report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
  -sort_by_slack -format summary > $report_dir/place_setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout input_pins} -digits 1 > $report_dir/place_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/place_electrical.rpt

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/place_congestion.rpt
