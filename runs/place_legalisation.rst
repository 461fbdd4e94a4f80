.. ==============================================================================
.. place_legalisation.rst
.. Cells over the macro row and their legalisation
.. ==============================================================================

==========================
Legalisation at the macros
==========================

1. Cause
========

After detailed placement the electrical report still showed slew faults of up
to 27 ps, although repair_design had left none. The cells on those nets had
been moved far by legalisation::

    max displacement           31.1 u
    _46009_/C2                             70.00   97.39  -27.39 (VIOLATED)

Comparing the DEF before and after legalisation showed 395 cells that global
placement had left over the macro row, in the channels or on the macros
themselves. Most are read-data multiplexers (AO222, AO332) and their buffers,
which timing-driven placement pulls towards the data pins at the foot of each
channel. Legalisation lifts them to the channel mouths, 25 to 35 um away,
after repair_design has run.

2. Fix
======

Global placement now stops at a density overflow of 0.05 instead of 0.10,
which leaves fewer cells over the blocked area, and a hook after detailed
placement runs repair_design and legalises its buffers once more. The figures
on the same netlist are given in the following table.

======================== ============== ============== ==============
Figure                   0.05           0.10, repair   0.05, repair
======================== ============== ============== ==============
Worst setup slack (ps)   -20.3          -20.0          -20.3
Setup TNS (ps)           -109.3         -102.0         -109.3
Worst hold slack (ps)    -3.8           -3.5           -3.8
Global-route overflow    712            1,012          695
Max displacement (um)    31.1           32.3           31.1
Slew faults left         5              0              0
Design area (um2)        11,792         11,790         11,793
======================== ============== ============== ==============

The first column is the run before the hook was added, whose slew faults are
quoted above. The second repair found 2 to 3 slew faults and added
14 to 20 buffers. The overflow setting changes timing by noise only and lowers
the routing overflow by a third, so both changes were kept.

3. Unchecked
============

The setup slack of this netlist is limited by logic depth. All 13 failing
endpoints start at bit 39 of the level-1 lane-0 read register and end at the
level-1 update result or its bus register. The path spends 150 ps on the
syndrome, 120 ps on correction and forwarding and 810 ps on a 28-bit
ripple-carry add of FAx1 cells. Clock tree, routing and hold repair were not
run, and the timing is an estimate with ideal clocks and typical-only macro
views.
