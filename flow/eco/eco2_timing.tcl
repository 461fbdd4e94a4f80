# ==============================================================================
# eco2_timing.tcl
# Timing and slew report of the ECO database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Parasitics extracted by the final report
read_spef $::env(RESULTS_DIR)/6_final.spef

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# ------------------------------------------------------------------------------
# Paths through the edited cells
# ------------------------------------------------------------------------------
set cells {}
set names [open $::env(ECO_CHANGED_CELLS)]
while { [gets $names name] >= 0 } {
  if { $name != "" } {
    lappend cells [get_cells $name]
  }
}
close $names

set outputs [get_pins -of_objects $cells -filter "direction == output"]
report_checks -path_delay max -through $outputs -group_path_count 3 -digits 1 -fields {slew cap}
report_checks -path_delay min -through $outputs -group_path_count 3 -digits 1
