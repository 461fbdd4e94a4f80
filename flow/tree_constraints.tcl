# ==============================================================================
# tree_constraints.tcl
# Constraints read again on a built clock tree
# ==============================================================================

# The port delays count from the mean clock arrival at the registers, which a
# saved SDC does not keep, so every stage after the tree reads the source again.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
