# ==============================================================================
# write_timing_view.tcl
# Liberty timing view of the routed block, one corner
# ==============================================================================

set corner $::env(VIEWS_CORNER)

# ------------------------------------------------------------------------------
# Libraries of this corner only
# ------------------------------------------------------------------------------

# A view written with several corners loaded takes the slow clock-to-output at
# the fast corner as well, so every session reads one corner.
set library_lists {
  slow    {SLOW_LIB_FILES}
  fast    {FAST_LIB_FILES}
  typical {TC_NLDM_LIB_FILES ADDITIONAL_LIBS}
}
foreach list [dict get $library_lists $corner] {
  foreach library $::env($list) {
    read_liberty $library
  }
}

# ------------------------------------------------------------------------------
# Routed block, parasitics and constraints
# ------------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Timer settings of the place-and-route tool, so that the view times the
# block as sign-off does
source $::env(VIEWS_TIMER_TCL)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The model takes derates into its setup, hold, pulse-width and period checks
# only, never into its clock-to-output, combinational or clock tree arcs. Every
# arc is therefore written without them, and the chip applies the block's
# factors.
unset_timing_derate

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEWS_LIB)
