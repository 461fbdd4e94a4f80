# ==============================================================================
# place_repair.tcl
# Design and setup repair after legalisation
# ==============================================================================

# Global placement leaves some read-data multiplexers over the macro row, next
# to the data pins at the foot of each channel. Legalisation lifts them to the
# channel mouths, some 30 um away, after the first repair_design has run, so
# their nets are repaired again here.
repair_design

# Setup only. Hold waits for the clock tree, since clocks are still ideal.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

detailed_placement
check_placement
estimate_parasitics -placement
