.. ==============================================================================
.. signoff_fifth.rst
.. Whole sign-off from a clean checkout with the trunk fixes and repair margins
.. ==============================================================================

============================================
Fifth whole sign-off, from a clean checkout
============================================

1. Run
======

Commit f0423ea adds the padding of the clock tree cells, the clock-layer range
of the trunk nets (run record of the clock trunk pin access) and the setup
repair margins (closure record). It was cloned into an empty folder, and
``make signoff SIGNOFF_RECORD=--record`` was run there with 8 threads for the
flow and 8 cores for the sign-off command. The whole target took about 28
minutes. The netlist is that of commit d1bfca5, and the layout equals the
trial of the closure record with the same flow.

2. Sign-off
===========

The command ended ``SIGNOFF PASS``::

    SIGNOFF PASS bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``. The main figures are given
in the following table. Timing is from extracted parasitics with the long-life
derates, and the macros have typical views only, so their figures are
estimates.

================================== ================ ==================================
Figure                             Value            Limit
================================== ================ ==================================
Worst setup slack, both modes      +117.9 ps        at least 0
Worst hold slack, both modes       +7.0 ps          at least 0
Clock latency (mean, SS)           320.7 ps         350 ps
Clock skew                         28.3 ps          80 ps
Port registers from the mean       11.6 ps          62.5 ps
Clock-pin slew at TT               21.5 ps          40 ps
Power, workload run                57.2 mW          none (macros 46.3 mW)
Static IR drop                     0.85%            2%
Router markers                     0                0
DRC beyond a stock block           0                0
Synthesized cells                  24,573           none
Placed standard cells              52,145           none
Die area                           21,085.4 um2     21,086 um2
================================== ================ ==================================

Against the fourth run, on the same netlist, setup rose from +30.3 to +117.9
ps, hold moved from +7.5 to +7.0 ps, and the placed cells fell from 54,458 to
52,145.

3. Project scripts
==================

The results of the project's own scripts on the routed layout are given in the
following table.

================== ================ =================================================
Script             Result           Detail
================== ================ =================================================
scan_shift         9 of 9 pass      every chain shifts on the routed netlist
reset_check        6 of 6 pass      RTL and routed netlist, every reset alone
check_derates      26 of 26 pass    cells 1.092 and 0.95, macros 1.144 and 0.90
check_slvt         pass             3.0% of 52,145 cells
check_utilization  pass             50.3% at the floorplan
clock_report       13 of 13 pass    no trunk below M5 beyond pin access; skew
                                    48.6 ps and latest pin 340.1 ps at SS
                                    (macro pins in); clock-network slew 30.3 ps
================== ================ =================================================

The clock report's lines were::

    PASS  clk trunk on M5-M7             0 pieces and 0.0 um of trunk below M5 beyond 1.0 um of a pin, 0 trunk nets without wires
    PASS  ring_clk trunk on M5-M7        0 pieces and 0.0 um of trunk below M5 beyond 1.0 um of a pin, 0 trunk nets without wires
    PASS  clk insertion slow             340.1 ps at u_level3.g_word[57].g_field[0].field_q[28]$_SDFF_PP0_/CLK (limit 350)

4. Notes
========

The latest clock pin lies 9.9 ps inside the 350 ps insertion limit at SS, 6.7
ps closer than on the fourth run, and it is the figure with the least margin
left.

The clock report times with the parasitics of the hand-off views. In this run
they were still extracted by the place-and-route tool, and its aged setup at
SS read +103.3 ps against the sign-off's +117.9 ps. The views now take the
sign-off extraction's figures (closure record, section 1). The report's
shift-mode lines read the kit's clock-gate views, with which the timer leaves
the registers behind a gate untimed once ``scan_en`` is held at 1, so they
are not shift-mode figures. The aged-slack report of the hand-off set times
shift mode as the sign-off does.
