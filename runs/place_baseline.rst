.. ==============================================================================
.. place_baseline.rst
.. Placed design at SS with its worst paths
.. ==============================================================================

==================
Placement baseline
==================

1. Run
======

The netlist of the RTL with the separate syndrome stage at ``L3_ENTRIES`` = 64
(26,437 cells, 6,367 flip-flops) was floorplanned and placed by
``make floorplan place`` on commit ae8e507, working tree uncommitted. Global
placement stops at a density overflow of 0.05, and repair_design and setup
repair run again after legalisation. Timing is at SS (0.63 V, 100 C) with the
long-life derates, 40 ps of setup uncertainty, scan flip-flops and clock gates
in place and ideal clocks. The macros have a typical view only, so every
figure below is an estimate.

2. Floorplan
============

The outline and its contents are given in the following table.

================================ ===========================================
Figure                           Value
================================ ===========================================
Die                              317.628 x 66.960 um
Core                             313.200 x 62.640 um
Utilization at the floorplan     49.9%, or 50.4% with taps
Centre gap                       106.340 to 211.300 um
Pins                             545 on 4 edges
Scan chains                      7 x 751 and 1 x 752 (clk), 1 x 358 (ring_clk)
scan_en tree                     584 buffers in 3 levels
================================ ===========================================

3. Results
==========

The placed figures are given in the following table.

================================ ===========================================
Figure                           Value
================================ ===========================================
Worst setup slack                +64.0 ps
Setup TNS                        0
Worst hold slack (ideal clocks)  -2.1 ps
Global-route overflow            1,879 (M6 1,085, M4 450, M2 328)
Slew, capacitance, fanout faults 0
Placed cells (without taps)      52,914
Standard-cell area               6,584 um2
SLVT share of cells              5.1%
Utilization after placement      61%
Floorplan check                  all 8 checks pass
Early sign-off, placement        pass (taps)
================================ ===========================================

Timing-driven placement added some 23,700 buffers and inverters and 39% to the
cell area, which brings the placed count close to the 49,000 cells of the
plan.

4. Worst paths
==============

Before the setup repair the worst slack was -112.7 ps, on the level-5 add
with its ripple carry (see the setup repair record). After it, the worst paths
all start at the level-3 forwarding select and end in the level-3 file words.
The worst ones are given in the following table.

============================ ================================================ ========
Start                        End                                              Slack
============================ ================================================ ========
u_level3.forward_sel_q[0]    u_level3.g_word[46].g_field[0].field_q[8]        +64.0 ps
u_level3.forward_sel_q[0]    u_level3.g_word[53].g_field[0].field_q[4]        +76.5 ps
u_level3.forward_sel_q[0]    u_level3.g_word[47].g_field[0].field_q[8]        +77.9 ps
u_level3.forward_sel_q[0]    u_level3.g_word[34].g_field[0].field_q[4]        +80.2 ps
u_level3.forward_sel_q[0]    u_level3.g_word[36].g_field[0].field_q[9]        +82.7 ps
============================ ================================================ ========

The select register fans out through a buffer tree to the 64 words, then
through the combine and add to a second fan-out to the word inputs. Of the
1,104 ps of arrival, 520 ps are spent in buffers and inverters.

5. Congestion
=============

The overflow lies at the two ends of the centre gap, over the inner level-2
columns and the gap edge next to them (x = 97 to 107 um and 195 to 220 um),
from the macro foot up to the north edge on the east side. The nets there are
the read data of the level-1 and level-2 macros and the tie nets of the
level-2 macros. All 688 read-data bits of the 16 level-1 banks and the 344 of
the 8 level-2 banks run to the lane registers in the centre gap, and below
the top of the macro row they can only cross the inner level-2 column on M6.
Placement puts the lane read registers at the west end of the centre gap
(x = 118 to 122 um on average).
The trial of wider level-2 channels did not move the overflow (see the
level-2 channel record). Whether it routes is judged at the global route of
the flow.

6. Not run
==========

Clock tree, routing, hold repair, parasitic extraction and the sign-off timing
were not run. The early sign-off check failed its sdc item, because the
sign-off configuration has no port entry for the scan ports and none for the
shift mode. That is outside the layout.
