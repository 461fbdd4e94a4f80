.. ==============================================================================
.. closure.rst
.. Worst paths of two layouts, their cause and the repair margins
.. ==============================================================================

======================================
Closure: worst paths and repair margin
======================================

1. Run
======

The worst setup slack fell from +133.6 ps on the routed layout of commit
c78eca2 (third whole sign-off) to +30.3 ps on that of commit d1bfca5 (fourth
whole sign-off). The constraints are the same at both commits, and the RTL
differs by one gate on the ready register's input. Both layouts were built
again from their commits with 8 threads, and the d1bfca5 build gave SIGNOFF
PASS with the figures of the fourth run.

Each mode and corner of each layout was timed in a timer session of its own
(``scripts/path_report.tcl``), on the routed DEF with the kit's Liberty of that
corner, the macro Liberty, the corner's SPEF and the committed constraints, and
``scripts/path_report.py`` wrote the tables. The d1bfca5 sessions read the
hand-off parasitics of the layout, and the c78eca2 parasitics were extracted
from its routed database by the same script. Each layout's sessions also timed
the endpoints of the other's worst paths. The worst ten setup and ten hold
paths of each mode at each corner, with their loop or interface, depth, buffer
count, cell, wire and clock delay, span on the strip and summed hop length,
and the endpoints within 50 ps by path group, are kept beside this record as
the generated worst-path tables of the c78eca2 and d1bfca5 layouts.

On the hand-off parasitics the functional setup at SS reads 7.5 ps below
sign-off (+22.8 against +30.3 ps on d1bfca5). The sign-off command extracts its
own parasitics with via resistances that the kit's LEF lacks. On that
extraction the functional sessions give the sign-off figures to 0.001 ps. In
shift mode the sessions differ from sign-off by up to 480 ps, because the
sign-off reads its own copies of the sequential Liberty, in which the
clock-gate cells have no ``when`` condition on their clock arcs. One shift SS
session with those copies gave the sign-off figures (+531.9 ps setup, +24.3 ps
hold). The timer sessions now read the clock gates in the same way and the
hand-off parasitics now come from the sign-off extraction, so on the layout of
commit f0423ea all eight worst-slack figures of the sessions equal the sign-off
figures to 0.1 ps. The tables of c78eca2 and d1bfca5 were written before
those two changes.

2. Worst slack and near-critical endpoints
==========================================

The worst slack of both layouts is given in the following table (hand-off
parasitics, kit views).

========== ===== ================= =================
Session    Check c78eca2 (ps)      d1bfca5 (ps)
========== ===== ================= =================
func, SS   setup 124.7             22.8
func, SS   hold  30.3              24.5
func, FF   setup 371.2             399.9
func, FF   hold  8.7               7.5
shift, SS  setup 1015.3            1011.3
shift, SS  hold  37.0              34.2
shift, FF  setup 1138.6            1132.6
shift, FF  hold  10.7              9.0
========== ===== ================= =================

The functional setup endpoints within 50 ps of zero at SS number 0 on c78eca2
and 121 on d1bfca5, all in the ``clk`` group. They fall in the loops of the
following table.

=========================== ========= ==========
Loop or interface           Endpoints Worst (ps)
=========================== ========= ==========
Level-5 bus register        10        22.8
Level-5 file write          21        27.7
Level-5 update loop         2         44.6
Level-1 bus register        17        29.3
Level-1 update              18        30.3
Level-2 bus register        29        33.8
Level-2 update              24        38.7
=========================== ========= ==========

On the layout of commit f0423ea, after the fix of section 4, no setup endpoint
lies within 50 ps, and the worst setup path is the level-1 lane-1 result into
a level-1 bus register (+117.9 ps, 39 cells, 12 of them buffers).

The hold endpoints within 50 ps at FF number 7,593 and 7,691 (``clk``), most of
them functional inputs and scan inputs between neighbouring flip-flops. The
worst hold paths are scan inputs and, on d1bfca5, the ring inputs, which there
reach ``u_ring.cmd_data`` over 57 um and two buffers (+7.7 ps at FF), since the
ring sits beside its west pins as planned.

3. What moved
=============

The setup paths that moved are the 28-bit update adders of the level-5 and
level-1 lanes, into the bus registers and the file words. The same endpoints
are compared in the following table (functional mode, SS). Depth and buffers
count the cells of the data path, and clock is the capture less the launch
latency plus the reconvergence credit.

====================================================== ======= ===== ===== ==== ==== ==== ===== ====
Endpoint                                               Layout  Slack Depth Buf. Cell Wire Clock Hops
                                                               (ps)             (ps) (ps) (ps)  (um)
====================================================== ======= ===== ===== ==== ==== ==== ===== ====
``u_bus_l5.g_lane[1].backlog_q[26]/D``                 c78eca2 173.9 33    5    969  5    -28   39
\                                                      d1bfca5 22.8  49    22   1112 3    -39   24
``u_level5.g_word[1].g_field[0].field_q[26]/D``        c78eca2 163.8 31    14   965  17   -43   82
\                                                      d1bfca5 27.7  49    22   1125 3    -20   22
``u_level1.g_update[1].g_forward[0].result_q[24]/D``   c78eca2 198.0 31    7    917  8    -52   60
\                                                      d1bfca5 30.3  46    17   1091 7    -57   72
``u_bus_l1.g_lane[0].backlog_q[25]/D``                 c78eca2 177.7 37    13   953  5    -39   52
\                                                      d1bfca5 29.3  46    17   1099 4    -54   42
====================================================== ======= ===== ===== ==== ==== ==== ===== ====

The d1bfca5 paths are not longer on the strip. They are deeper. The worst one,
from ``u_level5.forward_sel_q[3]``, spans 20 x 4 um with 3 ps of wire delay,
and its carry runs through 19 full adders (``FAx1``) with a repair buffer or an
inverter pair on almost every carry between them, at about 40 ps a bit::

      23.1 FAx1_ASAP7_75t_SL        _28303_/CON
       9.4 INVx1_ASAP7_75t_SL       rebuffer24610/Y
      14.4 INVx1_ASAP7_75t_SL       rebuffer24611/Y
      17.3 FAx1_ASAP7_75t_SL        _28307_/CON
      25.9 BUFx2_ASAP7_75t_SL       rebuffer31634/Y
      20.9 FAx1_ASAP7_75t_SL        _28309_/CON

On c78eca2 the repair at placement had put majority gates (``MAJIxp5``) in
place of the same full adders, at about 23 ps a bit. Of the 151 ps that the
path lost, 143 ps is cell delay and 11 ps clock. The difference runs through
the whole design, as the following table shows.

================================================ ============ ============
Figure                                           c78eca2      d1bfca5
================================================ ============ ============
Full adders after synthesis                      394          388
Full adders after routing                        349          370
Full-adder carries that drive a repair buffer    98           156
Cells that the repair put in place of logic      978          274
================================================ ============ ============

The flow's own estimate after each repair shows where the slack was lost. All
repairs then ran with no setup margin.

=========================================== =============== ===============
Stage                                       c78eca2 (ps)    d1bfca5 (ps)
=========================================== =============== ===============
Placement repair, end                       +62.0           +88.5
Clock-tree repair, start and end            +4.7, +32.2     +33.1, +22.6
Global-route repair, start and end          -65.1, +113.7   -48.7, +20.0
Routed, hand-off parasitics                 +124.7          +22.8
Routed, sign-off                            +133.6          +30.3
=========================================== =============== ===============

Each repair stopped as soon as its estimate passed zero, and the routed worst
slack is where the global-route repair happened to stop. On d1bfca5 the
placement estimate was high enough that the repair there left the full adders
in place, and the later repairs, with the clock tree built, mended the carries
with buffers. The units also moved by 30 to 160 um between the two layouts (the
level-1 lanes left the centre gap for the band over the west wing, and the ring
moved from the east half to its west pins), since the flow bounds no unit to a
region, but the paths that moved lost cell delay and not wire.

4. Fix
======

The repairs now keep margin in hand: 60 ps at placement, where the clocks are
still ideal and the update loops will lose 16 to 57 ps to the tree, and 50 ps
after the tree (``SETUP_SLACK_MARGIN``). The margin makes each repair rebuild
the carries until the loops hold it, whichever way its moves fall. The slack
before and after is given in the following table (sign-off slack group, with
the long-life derates and 40 ps and 10 ps of uncertainty).

=================================================== =========== ========== =========
Layout                                              Commit      Setup (ps) Hold (ps)
=================================================== =========== ========== =========
d1bfca5 netlist, no margin                          d1bfca5     +30.3      +7.5
d1bfca5 netlist, trunk padding and layers, no       3349915     +22.6      +8.9
margin
d1bfca5 netlist, trunk fixes and margins            f0423ea     +117.9     +7.0
c78eca2 netlist, trunk fixes and margins, 4 threads f0423ea     +134.5     +7.5
Whole run from a clean checkout                     f0423ea     +117.9     +7.0
=================================================== =========== ========== =========

The whole run from a clean checkout of commit f0423ea gave the same layout as
the trial with margins (run record of the fifth whole sign-off). The frozen
netlist of commit c78eca2, placed with 4 threads as a second draw of the flow,
held +134.5 ps, so the margin no longer rests on one placement. That draw
failed the sign-off slew limit at one tied level-2 data pin
(``u_level2.g_bank[2].u_sram.u_macro/wdata_in[27]``, 70.9 ps at SS against 70),
a fault of the kind that section 3 of the clock trunk layer record describes.
The layout of the d1bfca5 netlist has no slew fault. The worst paths of the released layout are kept beside this record as
its generated worst-path tables.

Regions for the units, heavier timing weights in global placement, and a tree
that feeds the bus registers' clock gates from the launching registers' leaf
buffers were considered and not tried, because the margin alone restored the
slack.

5. Not checked
==============

The TT corner was not timed in these sessions. Hop lengths are measured from
pin to pin, not along the routes. The rise of level-1 write-pin hold endpoints
within 50 ps at FF (4 on c78eca2, 145 on d1bfca5, worst +21.8 ps) was not
examined.
