# ==============================================================================
# power_test.tcl
# Workload activity for the placement and repair steps
# ==============================================================================

# The steps price power by the workload's activity at the ports when the make
# include names a file that sets it up. It lasts for one stage's session only,
# so every stage that places or repairs sources this file first.
if { [info exists ::env(POWER_TEST_TCL)] && $::env(POWER_TEST_TCL) ne "" } {
  source $::env(POWER_TEST_TCL)
}
