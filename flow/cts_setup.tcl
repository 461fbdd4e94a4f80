# ==============================================================================
# cts_setup.tcl
# Clock gates, wire values and slew aim for the tree
# ==============================================================================

source $::env(FLOW_SCRIPTS)/power_test.tcl

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# A macro clock pin presents 25 fF, and an ICGx1 holds 40 ps only up to about
# 2.5 fF. The other gates drive the top net of their own subtree, whose leaf
# buffers the tree builder sizes while it leaves the gate as it is. Every gate
# is therefore upsized in place, which keeps the tree at six stages where a
# buffer after the gate would add one.
set block [ord::get_db_block]
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]

set sized 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster $strong_gate
    incr sized
  }
}
utl::info FLW 940 "Upsized $sized clock gates to [$strong_gate getName]."

# ------------------------------------------------------------------------------
# Clock wire values
# ------------------------------------------------------------------------------
# The trunk and branches run on M5 to M7, whose resistance is well below the
# platform's default clock wire value.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Clock slew aim
# ------------------------------------------------------------------------------
# The tree is built against 36 ps on clock pins, so that routing and
# extraction leave the trunk and branch nets under the 40 ps limit. The
# constraints are read again after the tree and restore 40 ps.
set_max_transition 36 -clock_path [all_clocks]
