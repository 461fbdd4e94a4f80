# ==============================================================================
# power_test.tcl
# Workload activity for the placement and repair steps
# ==============================================================================

# Global placement, the placement's repair and the tree stage price power by
# the workload's activity at the ports, when the make include names a file
# that sets it up. The trace lasts for one stage's session only, so each of
# these stages sources this file first.
if { [info exists ::env(POWER_TEST_TCL)] && $::env(POWER_TEST_TCL) ne "" } {
  source $::env(POWER_TEST_TCL)
}
