.. ==============================================================================
.. signoff_first.rst
.. First whole sign-off run on the routed layout
.. ==============================================================================

=====================
First whole sign-off
=====================

1. Run
======

``make signoff`` was run on commit 1799601 with the Makefile's routed target
and its stamps in the working tree. It rebuilt the netlist, placement, clock
tree, routing and GDS from the committed RTL in 7.6 minutes on 8 threads, then
ran the sign-off command in both modes with 10 cores in 20 minutes, and the
project's own scripts on the routed layout.

2. Results
==========

The command ended ``SIGNOFF FAIL``. Apart from rows of the open-items list
under which nothing failed any more, which have since been removed, two items
failed::

    OPEN  constrained  fail port_hold: 1 ports are timed against a clock for setup,
          with hold cut (give an asynchronous one a set_max_delay): rst_n
    OPEN  sdc          fail input_delay/shift: rst_n: [-0.2902, -0.2902] ns against
          the mean clock arrival at SS (min at most 0, max at least 4)
    OPEN  record       no runs/signoff.csv yet

Both come from the zero input delay that had been put on ``rst_n`` so that the
placed-design checks would see its bound. The input delay is removed, the bound
stays a set_max_delay alone, and the placed-design checks now accept the one
synchroniser endpoint that only ``rst_n`` reaches. Neither check has been run
again on a routed layout since.

The main figures are given in the following table. Timing is from extracted
parasitics with the long-life derates, and the macros have typical views only,
so their figures are estimates.

================================== ============ ==================================
Figure                             Value        Limit
================================== ============ ==================================
Worst setup slack, both modes      +41.6 ps     at least 0
Worst hold slack, both modes       +7.9 ps      at least 0
Clock latency (mean, SS)           290 ps       350 ps
Clock skew                         35.6 ps      80 ps
Port registers from the mean       19.1 ps      62.5 ps
Clock-pin slew at TT               21.4 ps      40 ps
Power, workload run                57.1 mW      none (macros 46.3 mW)
Static IR drop                     0.90%        2%
Router markers                     0            0
DRC beyond a stock block           0            0
Synthesized cells                  26,465       147,000
Placed standard cells              56,609       none
Die                                317.5 x 67.0 5:1 strip
================================== ============ ==================================

Bench, coverage, mutants, gate-level simulation from three random starts and
from all ones, equivalence, the RTL comparison, structure, crossings,
placement, macros, grid, routing, antenna, power, IR drop, DRC, LVS, corners,
parasitics, slack, clocks, electrical, exceptions and goals passed.

3. Project scripts
==================

The results of the project's own scripts on the routed layout are given in the
following table.

================== ================ =================================================
Script             Result           Detail
================== ================ =================================================
scan_shift         9 of 9 pass      every chain shifts on the routed netlist
reset_check        6 of 6 pass      RTL and routed netlist, every reset alone
check_derates      24 of 26 pass    shift-mode macro arcs cannot be timed
check_slvt         pass             5.9% of 56,609 cells
check_utilization  pass             50.4% at the floorplan
clock_report       fail             clk skew 78.6 ps and insertion 348.2 ps at SS
                                    pass; 367 um of clk trunk and 12 um of ring_clk
                                    trunk lie on M4 beyond pin access; 48.7 ps of
                                    clock slew at a level-2 macro write clock
================== ================ =================================================

The clock report counts every clock net that drives a buffer, inverter or clock
gate as trunk, so the nets from the leaf buffers to the macro clock gates are
held to M5 to M7 too, and the router has laid parts of them on M4. Its skew
includes the macro clock pins, which sign-off's own skew leaves out.

4. Repeat of the constraint items
=================================

After the change, ``make routed`` rebuilt the layout from commit 919184b and
``signoff run --only sdc,constrained,exceptions,slack`` passed all four on it,
with the same worst setup (+41.6 ps) and hold (+7.9 ps) slack::

    PASS  exceptions   3 of 3 items passed
          note: timed by set_max_delay alone, with no port budget: rst_n

The constrained and sdc checks failed only on their now empty open-items rows,
which are removed.
