.. ==============================================================================
.. route_scan_enable.rst
.. Slew on the scan_en tree at global route
.. ==============================================================================

============================
scan_en tree slew at routing
============================

1. Cause
========

The stitching script builds the scan_en buffer tree after global placement,
24 test-enable pins to a leaf buffer and 12 buffers to a branch, and marks its
buffers and nets dont_touch, because the repairs would otherwise leave a net
alone that case analysis holds constant. At placement its slews met the limit.
With global-route wires the leaf nets of the crowded centre gap took detours,
and the slew report of the run with the new layer values showed 113 of its
280 faults on the tree::

    u_bus_l5.g_lane[1].backlog_q[4]$_SDFF_PP0_/SE   70.00  163.57  -93.57 (VIOLATED)
    u_bus_l5.g_lane[1].backlog_q[1]$_SDFF_PP0_/SE   70.00  163.51  -93.51 (VIOLATED)

The first run of the clock-tree stage had faults of up to 290 ps there. Since
dont_touch also holds off repair_design, no step could mend them.

2. Fix
======

The global-route hook now clears dont_touch on the tree's buffers and their
output nets before routing, so the repair at global route sizes and buffers
them like any other net. The tree keeps its structure, because only setup
repair removes buffers, and scan_en lies on no timed path in the functional
mode.

The figures on the same placement are given in the following table.

=============================== ============ ============
Figure                          Kept         Released
=============================== ============ ============
Slew faults on the scan_en tree 113          0
All slew and capacitance faults 280          172
Overflow (tracks)               151          174
Worst setup slack (ps)          +30.4        +40.2
Worst hold slack (ps)           +7.1         +7.0
=============================== ============ ============

3. Case analysis
================

The sign-off run on the second routed layout still found 3,681 pins over the
slew limit at SS, every one of them on the tree, with up to 191 ps at the
inputs of the buffers that the repair had added. With ``scan_en`` held at 0 by
case analysis, the repairs take the slew at the root of the tree as ideal and
size every level for that, while sign-off propagates the slew from the port's
driver down the tree. The global-route stage and the routed ECO therefore lift
the case on ``scan_en`` for their repairs, and every later stage reads the
constraints again with the case in place.

The figures of the routed layouts are given in the following table.

================================= ============ ============
Figure                            Layout 2     Layout 3
================================= ============ ============
Case on scan_en in the repairs    held         lifted
Slew faults at global route       296          600
Buffers added by the first repair 605          1,042
Global-route overflow (tracks)    166          494
Slew faults at SS, sign-off       3,681        see the routed-layout record
================================= ============ ============

4. Not checked
==============

The shift mode was not timed by the flow. Its scan_en paths and the slew of
the tree in that mode are judged by the sign-off timing of the routed layout.
