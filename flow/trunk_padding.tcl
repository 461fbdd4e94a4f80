# ==============================================================================
# trunk_padding.tcl
# Free sites beside the cells of the clock tree
# ==============================================================================

# A trunk net must climb from each input pin it reaches to M5 within 1 um. In
# the level-3 register file the clock buffers, gate feed buffers and clock gates
# sit among dense read multiplexers and repair buffers, whose pins and stubs
# took the M2 and M3 tracks over one feed buffer's input, and the router ran
# 1.26 um along M2 before it found a via stack. Every cell of the clock tree
# keeps free sites on both sides at each legalisation after the tree, more on
# the west, where the buffers have their input pin.
source $::env(FLOW_SCRIPTS)/clock_trunk.tcl

set trunk_pad_west 4
set trunk_pad_east 2
set_placement_padding -instances [get_cells $clock_tree_cells] -left $trunk_pad_west -right $trunk_pad_east
utl::info FLW 970 "Padded [llength $clock_tree_cells] clock tree cells by $trunk_pad_west sites west and $trunk_pad_east east."
