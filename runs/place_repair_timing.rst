.. ==============================================================================
.. place_repair_timing.rst
.. Setup repair at placement for the ripple-carry adders
.. ==============================================================================

=========================
Setup repair at placement
=========================

1. Cause
========

The netlist synthesized from the RTL with the separate syndrome stage (26,437
cells, 6,367 flip-flops) placed with a worst setup slack of -112.7 ps and 255
failing endpoints, against -36 ps estimated by synthesis. Every worst path
runs from the lane-1 result register of level 5 through the forwarding select
into the level-5 add and saturation::

    Startpoint: u_level5.g_update[1].lane_result_q[0]$_SDFF_PP0_
    Endpoint:   u_level5.g_word[1].g_field[0].field_q[27]$_SDFF_PP0_
      193.4  forwarding select (OA222x2)
    1205.8  carry through 18 FAx1 cells, most followed by a buffer
    1294.7  saturation and word select, data arrival time
    1182.0  data required time
    -112.7  slack (VIOLATED)

The path lies within a few micrometres and its wires add little. The time is
in the ripple-carry adder, which synthesis builds from FAx1 cells whose weak
carry output then needs a buffer at every bit.

2. Fix
======

The hook after detailed placement now also runs repair_timing for setup over
all failing endpoints before the last legalisation. Hold is left to the clock
tree stage. The repair rebuilt 1,461 cones of logic, including the adders, and
resized about 50,000 cells, 13,284 of them by threshold voltage. The figures
on the same netlist are given in the following table.

======================== ============== ==============
Figure                   Without        With repair
======================== ============== ==============
Worst setup slack (ps)   -112.7         +64.0
Setup TNS (ps)           -11,952.8      0
Worst hold slack (ps)    -2.7           -2.1
Global-route overflow    1,858          1,879
SLVT share of cells      not counted    5.1%
Design area (um2)        11,895         11,935
======================== ============== ==============

The worst path is now in the level-3 forwarding select, at +64.0 ps.

3. Unchecked
============

The rebuilt cones will make the equivalence proof of the placed netlist
slower, and that proof was not run. A faster adder from synthesis would remove
the cause instead of repairing it, and would leave the repair for wires.
