# ==============================================================================
# eco_timing.tcl
# Timing and slew report of an ECO's routed database
# ==============================================================================

# On the extracted wires of the last routing round
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Endpoints of the changed registers
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco1_*] -filter "direction == output"] \
  -group_path_count 3 -digits 1 -fields {slew cap}
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco1_*] -filter "direction == output"] \
  -group_path_count 3 -digits 1
