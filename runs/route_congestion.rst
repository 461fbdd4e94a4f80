.. ==============================================================================
.. route_congestion.rst
.. Global-route overflow at the centre-gap edges
.. ==============================================================================

=====================================
Global-route overflow at the gap edge
=====================================

1. Runs
=======

The synthesized netlist of the layout baseline (26,310 cells) was taken
through floorplan, placement, clock tree and global route by
``make -f tools/pnr.mk grt`` on commit 09eed28, working tree uncommitted. Five runs were made,
each changing one setting of the run before. Timing is at SS for setup and at
SS and FF for hold, with propagated clocks, global-route parasitics and
typical-only macro views, so every slack below is an estimate.

2. Cause
========

The first run with the new clock-tree stage ended global route with 3,730
tracks of overflow on 3,017 gcell edges, every one of them still with free
tracks before the adjustment (the router's lines are kept with the tool
notes). The overflow by 10 um column of the die is given in the following table. It
is almost all horizontal, and 97% of it lies between x = 200 and 220 um, over
the inner level-2 column of the east wing and the gap edge beside it, at
every height from the macro foot to the north edge.

============= ======== ======= ======= ======= ==========
Run           x 90-110 x 200   x 210   x 220   Total
============= ======== ======= ======= ======= ==========
First         68       484     3,118   26      3,730
============= ======== ======= ======= ======= ==========

Two causes were found in the congestion report and the placed picture.

The flow keeps cells 10 um away from every macro by soft blockages, a default
of the platform. The macro step reports that the cells then fill 47.1% of the
free rows instead of 37.6%. In this strip that takes 10 um from each end of the centre gap and 12 um from
the bottom of the band above each wing. The gap then holds its cells at about
80% density between x = 120 and 200 um, while the rows from 200 to 211 um
stay almost empty, and every net from the east wing reaches the gap across
that edge.

The capacity is the second cause. The platform holds back 25% of every
routing layer for pin access. Over the macro row, where M2 to M4 are
obstructed, M6 is the only horizontal layer, and at 25% it keeps six tracks
per gcell. The congestion report shows those gcells beside the gap at a
capacity of 6 against 21 to 24 in the rows next to them. About 1,080 nets
cross x = 212 um, most of them the read and write data of the level-2 banks
and the repair buffers on the level-1 read data.

3. Fixes
========

The macro halo was cut to 1 um, the same as the row halo, in the layout
settings. Global route now sets its own layer adjustments in a hook before
routing, so that placement keeps the platform's values: 25% on M2 and M3,
10% on M4, and 5% on M5 to M7, which carry no cell pins. Two later repairs
also changed the overflow. The scan_en buffer tree is released from its
dont_touch before global route (see the scan-enable slew record), and
repair_design runs once more after the last timing repair.

The figures on the same netlist are given in the following table.

=============================== ======== ======== ======== ======== ========
Figure                          First    Halo     Layers   scan_en  Repair
=============================== ======== ======== ======== ======== ========
Macro halo (um)                 10       1        1        1        1
M4 adjustment (%)               25       25       15       15       10
M5 to M7 adjustment (%)         25       25       5 to 10  5 to 10  5
Overflow (tracks)               3,730    3,288    151      174      72
Overflow edges                  3,017    2,956    150      173      72
Worst setup slack (ps)          +26.8    +2.6     +30.4    +40.2    +103.0
Worst hold slack (ps)           +7.9     +7.2     +7.1     +7.0     +8.1
Slew and capacitance faults     518      513      280      172      105
Design area (um2)               12,393   12,328   12,306   12,282   12,264
=============================== ======== ======== ======== ======== ========

The halo alone moved little of the overflow, because the nets that cross over
the inner level-2 column on M6 stayed there. The layer values removed 96% of
it. The remaining 72 tracks lie over the level-2 pairs (x = 100 and 210 um)
and every crowded gcell edge still has free tracks, so detailed routing was
started from the last run.

4. Not checked
==============

Wider level-2 channels and a level-2 pair turned to face the gap were not
tried again, since the layer values cleared most of the overflow. The setup
slack moves by up to 100 ps between runs with the same settings around it,
mostly through the hold buffers and the repair at global route, so the
column of slacks shows noise as much as effect.
