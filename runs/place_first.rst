.. ==============================================================================
.. place_first.rst
.. First floorplan and placement of the complete netlist
.. ==============================================================================

===============
First placement
===============

1. Run
======

The first netlist of the complete RTL (26,323 cells, 6,256 flip-flops) was
floorplanned and placed by ``make floorplan place`` on commit ae8e507 with the
working tree uncommitted. The outline came out at 313.2 x 62.6 um of core at
49.6% utilization, with the macro row, channel blockages, pins, power grid and
scan chains as the floorplan scripts build them. Timing is at SS with the
long-life derates and ideal clocks, so it is an estimate, and the macros have a
typical view only.

2. Finding
==========

Setup met with +33.2 ps, but the electrical report showed slew faults on three
scan outputs::

    scan_out[8]                            70.00  160.63  -90.63 (VIOLATED)
    scan_out[1]                            70.00  143.95  -73.95 (VIOLATED)
    scan_out8_buffer/Y                     70.00   96.30  -26.30 (VIOLATED)

The stitching script had put a buffer before every scan output, next to the
last flip-flop of its chain, and marked it dont_touch so that the buffer
removal of timing-driven placement kept it. Chain 8 ends at the west end, so
that buffer drove a wire across the strip that no repair step could touch.

3. Fix
======

A scan output now joins the QN net of its last flip-flop directly, and a
buffer is added only where that net already drives an output port. The port
buffering and repair of the flow then handle the net like any other.

The figures before and after the fix are given in the following table. The
second run is on the same netlist.

======================== ============ ============
Figure                   Before       After
======================== ============ ============
Worst setup slack (ps)   +33.2        +34.3
Setup TNS (ps)           0            0
Worst hold slack (ps)    -3.7         -3.2
Global-route overflow    259          1,107
Worst slew fault (ps)    -90.6        -20.4
Design area (um2)        11,786       11,734
======================== ============ ============

The overflow moved from 259 to 1,107 although only nine nets changed, which
shows how sensitive the estimate at placement is to small changes. The
remaining slew faults belonged to cells that legalisation moved, treated in
the legalisation run record. Clock tree, routing and hold repair were not
run.
