# ==============================================================================
# cts_repair.tcl
# Timing repair on the built clock tree
# ==============================================================================

source $::env(FLOW_SCRIPTS)/tree_constraints.tcl
source $::env(FLOW_SCRIPTS)/trunk_padding.tcl

# ------------------------------------------------------------------------------
# Clock gate feed buffers
# ------------------------------------------------------------------------------
# Legalisation after the tree and the later repairs moved a few feed buffers up
# to 5 um from their gates. Each is put back beside its gate here and held
# there with its gate. Holding them before the tree lengthened it by 18 ps.
set block [ord::get_db_block]
set held {}
foreach feed [$block getInsts] {
  if { ![string match clock_gate_feed* [$feed getName]] } {
    continue
  }
  foreach iterm [[[$feed findITerm Y] getNet] getITerms] {
    set gate [$iterm getInst]
    if { [string match ICG* [[$gate getMaster] getName]] } {
      $feed setLocation {*}[$gate getLocation]
      lappend held $feed $gate
    }
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}
utl::info FLW 942 "Held [expr { [llength $held] / 2 }] clock gate feed buffers beside their gates."

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
