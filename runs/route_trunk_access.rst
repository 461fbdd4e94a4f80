.. ==============================================================================
.. route_trunk_access.rst
.. Clock trunk pin access and trunk layers after the tree
.. ==============================================================================

==============================
Clock trunk pin access
==============================

1. Cause
========

The whole run of commit d1bfca5 left one piece of ``clk`` trunk below M5
beyond pin access, which kept the clock report from passing::

    FAIL  clk trunk on M5-M7             6 pieces and 1.4 um of trunk below M5 beyond 1.0 um of a pin, 0 trunk nets without wires, first on net clknet_leaf_2_clk M4
      clknet_leaf_2_clk        wire   M2  188.149 40.383 189.405 40.383

The piece is the access run to the A pin of the feed buffer
``clock_gate_feed46078`` at (188.03, 40.23) um, in the level-3 register file.
The routed layout holds 226 cells within 3 um of that buffer in x and y, most
of them repair buffers, hold buffers and read multiplexers, and its east
neighbour ``hold48701`` abutted it. The buffers of the tree have their input pin on
their west edge, so a neighbour's pins and stubs take the M2 and M3 tracks
over it, and the router ran 1.26 um east along M2 before it found a free via
stack to M5. Rerouting that one net, alone, with new global routes, other
router seeds or 121 neighbours ripped up did not change the room around the
pin (run record of the fourth whole sign-off).

2. Attempts
===========

Each attempt was built from the same placement of the d1bfca5 netlist, from
the clock tree onwards, and judged on the routed layout with the clock report.
The attempts are given in the following table.

=== ================================================ ============================================================
No. Change                                           Result
=== ================================================ ============================================================
1   Every cell of the clock tree (buffers,           The piece at ``clock_gate_feed46078`` went. A new piece of
    inverters, feed buffers and clock gates, 1,065   3.7 um stood on M4 in ``_07857_``, the 3.8 um net from a
    cells) keeps 4 free sites on its west and 2 on   level-3 clock gate to its first buffer. Its global route
    its east side at each legalisation after the     lay on M6, but the detailed router left those guides and
    tree                                             ran M4 between the pins. Both reroute passes of the ECO
                                                     kept it. Setup at the routed ECO +49.0 ps (flow estimate)
2   As 1, and every trunk net given M5 to M7 as its  No trunk below M5 beyond pin access, before any reroute.
    own routing range at global route, detailed      The walk of the tree missed the clock inverters
    route and the routed ECO (406 nets)              (``CKINVDC*``), so only 406 of 548 trunk nets were held
3   As 2, with the inverters walked too (548 nets,   No trunk below M5 beyond pin access, before any reroute.
    1,160 cells)                                     Sign-off setup +22.6 ps, hold +8.9 ps (slack and
                                                     electrical groups)
=== ================================================ ============================================================

The padding leaves 0.32 um of row beside each of the 1,160 cells, about 376 um
of row in all. Of the tree's cells on the routed layout of
attempt 2, 83 had less than 4 free sites on the west, mostly beside tie cells
and repair buffers that the repairs at global route and the routed ECO added.
The per-net layer range is a setting of the place-and-route tool, so its call
stands in the tool's make include and hooks, and the flow's own global-route
hook sources it from there.

3. Results
==========

The trunk wire below M5 of each layout is given in the following table (clock
report on the routed DEF). After attempts 2 and 3 all of it lies inside pin
access.

======================================= ======== ========= ========= =========
Figure                                  d1bfca5  Attempt 1 Attempt 2 Attempt 3
======================================= ======== ========= ========= =========
clk trunk on M2 (um)                    73.5     98.4      29.7      14.1
clk trunk on M3 (um)                    103.8    100.2     52.1      11.4
clk trunk on M4 (um)                    38.0     38.3      27.8      27.8
clk trunk below M5 beyond access (um)   1.4      3.7       0.0       0.0
Trunk nets listed for a reroute         1        1         0         0
======================================= ======== ========= ========= =========

Attempt 3 is the flow from commit 3349915 on. With the repair margins of the
worst-path record (commit f0423ea) the same flow routed the d1bfca5 netlist
with no trunk below M5 and no reroute, and so did the frozen netlist of commit
c78eca2 from its own placement. The reroute passes of the routed ECO stay in
the flow for a net that a later layout may leave below M5, and they list none
on these layouts.

4. Not checked
==============

The attempts were judged by the clock report and, for attempt 3, by the
sign-off slack and electrical groups. The whole run from a clean checkout is
recorded in the run record of the fifth whole sign-off.
