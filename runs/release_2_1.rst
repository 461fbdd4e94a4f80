.. ==============================================================================
.. release_2_1.rst
.. Release 2.1 of the engine, from a clean checkout of commit 1ef08a0
.. ==============================================================================

===========
Release 2.1
===========

1. Run
======

Release 2.1 is commit 1ef08a0: release 2.0 with the readback-status change
(BPE interface specification, section 6.5) made in metal on its routed
database (run record of the readback-status ECO). It was cloned into an empty
folder, and the following were run there, with 8 threads for the flow, 4 for
the ECO stage and 8 cores for the sign-off command:

- ``make signoff SIGNOFF_RECORD=--record``, about 60 minutes. It built the
  netlist and the layout of release 2.0, the patched copy and its netlist,
  derived the edit list again and found it equal to the committed one, ran the
  ECO stage, the views of both layouts and the mask comparison, then the
  sign-off command on ``signoff/bpe.toml`` and ``signoff/bpe_eco2.toml`` and
  the project's scripts on both layouts, and wrote both runs' figures to
  ``runs/signoff.csv``,
- ``signoff run signoff/bpe_eco2.toml --release``, with its own output folder,
- ``make handoff``, the hand-off set of the ECO database.

The routed DEF of release 2.0 came out with checksum eb9efa327ba6 again. The
ECO's figures equal those of trial 12 of the ECO run record. CI of commit
59a032d, which adds this record, passed 8 of 8 steps from a fresh clone with
an empty HOME in 8 minutes, the ECO configuration's lock, design, bench,
coverage and mutants among them.

2. Sign-off
===========

The two runs of ``make signoff`` ended as follows::

    SIGNOFF PASS bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bpe_eco2 (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

Release 2.0 still signs off with its recorded figures. The ECO passed every
check but electrical, among them equivalence with the patched netlist, the
RTL match, frozen (15 of 15: ports, pins, pin order, outline, base layers,
clock tree with the three spare flip-flops excepted, and V5 to V8 and M6 to
M9 unchanged), crossings, DRC, LVS, routing, slack, clocks, power, IR drop,
the bench, coverage, mutants and gatesim on the patched copy, and the twelve
goals, among them 0 cells added, removed, moved or resized, 68 nets rerouted
against at most 68, setup slack +81.0 ps, workload power 56.616 mW against at
most 56.671 mW and clock network power 2.355 mW against at most 2.366 mW. The
electrical check is open on its pending row::

    fail slew/func/SS: 8 pins over; worst spare_c21_nand2_1/A 0.07638 ns (at most 0.07)
    fail slew/shift/SS: 8 pins over; worst spare_c21_nand2_1/A 0.07638 ns (at most 0.07)

The release run, ``signoff run signoff/bpe_eco2.toml --release``, judged the
same ECO layout with the release bars, under which nothing may stay open, and
ended as follows::

    SIGNOFF FAIL bpe_eco2 (not signed off): 29 passed; failed: electrical

Every other check passed, the record check among them against the figures
that the first run wrote.

3. Project scripts
==================

The project's scripts gave the following results on the two layouts.

======================= ======================================= =================================================
Script                  Release 2.0                             ECO
======================= ======================================= =================================================
Scan shift              9 of 9 chains                           9 of 9 chains, chains 2 and 8 one flip-flop longer
Reset check             6 of 6 cases                            6 of 6 cases, patched RTL and ECO netlist
Derates                 26 of 26                                26 of 26
SLVT share              3.3%, pass                              3.3%, pass
Spare cells             5 of 5, 576 unused                      5 of 5, 538 unused and the 38 of the edit list
Utilization             50.8% at the floorplan, pass            50.8% at the floorplan, pass
Clock report            14 of 14                                13 of 14: clock-network slew 41.7 ps at
                                                                ``u_ctrl.readback_bitmap[2]`` against 40 ps
Census                  5 of 5, 10.319 mW of standard cells     5 of 5, 10.320 mW of standard cells
Mask layers             none held changed                       V1, M2, V2, M3, V3, M4, V4 and M5 changed
======================= ======================================= =================================================

The clock report's miss lies on ``clknet_leaf_0__07907_``, the leaf of the
readback result's clock gate that gained ``spare_c22_sdfh_0``, at SS. Sign-off's
clock check and the register-pin slews at TT passed. ``make signoff`` exits 1
on it, and the commit after the release lists it in ``signoff/pending``.

4. Figures
==========

The main figures of the release 2.0 layout and of the ECO, both from this run,
are given in the following table.

==================================== ============== ==============
Figure                               Release 2.0    ECO
==================================== ============== ==============
Aged setup slack, SS (ps)            +81.0          +81.0
Hold slack (ps)                      +9.5           +6.2
Latest clock pin, SS (ps)            273.8          273.8
Clock skew, registers, SS (ps)       39.4           39.4
Worst clock-network slew (ps)        37.4           41.7
Workload power (mW)                  56.614         56.616
Clock network power (mW)             2.354          2.355
Static IR drop                       0.84%          0.84%
Wire length (um)                     550,436        550,926
Wire on M6 and M7 (um)               148,189        148,189
Placed standard cells                44,021         44,021
==================================== ============== ==============

``make handoff`` wrote the hand-off set of the ECO database to
``build/handoff/`` with ``masks.txt``, and every check passed. The Liberty
views' check found 0 faults in 2,088 figures at each of SS and FF, and the
stand-alone constraints gave sign-off's slacks within 0.003 ps. The pin order
is byte-identical to release 2.0's, and the LEF holds the same lines, with the
supply pins' block in another place, because the ECO database is read back
from its DEF.

5. Not signed off
=================

Release 2.1 is not signed off. Its ECO configuration is open on electrical
(8 pins, worst 76.4 ps against 70 ps) and its clock report misses the clock
slew limit on one leaf (41.7 ps against 40 ps), so ``make signoff`` exits 1 and
the release run fails on the open row. The causes and what was tried are in the
run record of the readback-status ECO, sections 3, 4 and 7.
