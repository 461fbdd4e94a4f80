.. ==============================================================================
.. release_2_1.rst
.. Release 2.1 of the engine, from a clean checkout of commit db665e6
.. ==============================================================================

===========
Release 2.1
===========

1. Run
======

Release 2.1 is commit db665e6: release 2.0 with the readback-status change
(BPE interface specification, section 6.5) made in metal on its routed
database (run record of the readback-status ECO). It was cloned into an empty
folder, and the following were run there, with 8 threads for the flow, 4 for
the ECO stage and 8 cores for the sign-off command:

- ``make signoff SIGNOFF_RECORD=--record``, about 80 minutes. It built the
  netlist and the layout of release 2.0, the patched copy and its netlist,
  derived the edit list again and found it equal to the committed one, ran the
  ECO stage, the views of both layouts and the mask comparison, then the
  sign-off command on ``signoff/bpe.toml`` and ``signoff/bpe_eco2.toml`` and
  the project's scripts on both layouts, checked the committed clock slews of
  release 2.0 against its clock report, and wrote both runs' figures to
  ``runs/signoff.csv``,
- ``signoff run signoff/bpe_eco2.toml --release``, with its own output folder,
- ``make handoff``, the hand-off set of the ECO database.

The routed DEF of release 2.0 came out with checksum eb9efa327ba6 again, and
the ECO's with checksum aa815df49f07, that of trial 22 of the ECO run record.
CI of commit db665e6 passed 8 of 8 steps from a fresh clone with an empty
HOME in 15 minutes, beside this run, the ECO configuration's lock, design,
bench, coverage and mutants among them, and so did CI of commit f28aeb7, which
adds the first part of this record, in 13 minutes beside the hand-off.

2. Sign-off
===========

The two runs of ``make signoff`` ended as follows::

    SIGNOFF PASS bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bpe_eco2 (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

Release 2.0 still signs off with its recorded figures. The ECO passed every
check but electrical, among them equivalence with the patched netlist, the
RTL match, frozen (ports, pins, pin order, outline, base layers, clock tree
with the three spare flip-flops excepted, and V5 to V8 and M6 to M9
unchanged), crossings, DRC, LVS, routing, slack, clocks, power, IR drop, the
bench, coverage, mutants and gatesim on the patched copy, and the twelve
goals, among them 0 cells added, removed, moved or resized, 63 nets rerouted
against at most 63, setup slack +81.0 ps, workload power 56.617 mW against at
most 56.671 mW and clock network power 2.355 mW against at most 2.366 mW. The
electrical check is open on its pending row::

    fail slew/func/SS: 3 pins over; worst spare_c21_buf_0/A 0.07377 ns (at most 0.07), load_slew39310/A 0.07373 ns (at most 0.07)
    fail slew/shift/SS: 3 pins over; worst spare_c21_buf_0/A 0.07377 ns (at most 0.07), load_slew39310/A 0.07373 ns (at most 0.07)

The release run, ``signoff run signoff/bpe_eco2.toml --release``, judged the
same ECO layout with the release bars, under which nothing may stay open, and
ended as follows::

    SIGNOFF FAIL bpe_eco2 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults

Every other check passed, the record check among them against the figures
that the first run wrote.

3. Project scripts
==================

The project's scripts gave the following results on the two layouts.

======================= ======================================= =================================================
Script                  Release 2.0                             ECO
======================= ======================================= =================================================
Scan shift              9 of 9 chains                           9 of 9 chains, chains 1 and 8 one flip-flop longer
Reset check             6 of 6 cases                            6 of 6 cases, patched RTL and ECO netlist
Derates                 26 of 26                                26 of 26
SLVT share              3.3%, pass                              3.3%, pass
Spare cells             5 of 5, 576 unused                      5 of 5, 543 unused and the 33 of the edit list
Utilization             50.8% at the floorplan, pass            50.8% at the floorplan, pass
Clock report            14 of 14                                14 of 14, worst clock-network slew 37.4 ps
Census                  5 of 5, 10.319 mW of standard cells     5 of 5, 10.321 mW of standard cells
Mask layers             none held changed                       V1, M2, V2, M3, V3, M4, V4 and M5 changed
======================= ======================================= =================================================

The clock slews of release 2.0's clock report equalled the committed
``eco/eco2_clock_slews.txt`` that the gate change reads.

4. Figures
==========

The main figures of the release 2.0 layout and of the ECO, both from this run,
are given in the following table.

==================================== ============== ==============
Figure                               Release 2.0    ECO
==================================== ============== ==============
Aged setup slack, SS (ps)            +81.0          +81.0
Hold slack (ps)                      +9.5           +9.5
Latest clock pin, SS (ps)            273.7          273.8
Clock skew, registers, SS (ps)       39.4           39.4
Worst clock-network slew (ps)        37.4           37.4
Workload power (mW)                  56.614         56.617
Clock network power (mW)             2.354          2.355
Static IR drop                       0.84%          0.84%
Wire length (um)                     550,436        550,788
Wire on M6 and M7 (um)               148,189        148,189
Placed standard cells                44,021         44,021
==================================== ============== ==============

``make handoff`` wrote the hand-off set of the ECO database to
``build/handoff/`` with ``masks.txt``, and every check passed. The Liberty
views' check found 0 faults in 2,088 figures at each of SS and FF, and the
stand-alone constraints gave sign-off's 36 slacks within 0.05 ps, the rounding
of sign-off's report. The LEF holds the same 4,450 lines as release 2.0's, and
the stage's check found the PINS section equal to release 2.0's. The set's pin
order file was not compared with one of release 2.0 in this run, since
``make handoff-2.0`` was not run.

5. Not signed off
=================

Release 2.1 is not signed off. Its ECO configuration is open on electrical
(3 pins of one net, 73.8 ps against 70 ps). ``make signoff`` exited 0, since
the sign-off command exits 0 on an open row and every project script passed,
and the release run fails on the open row. The cause and what was tried are in the run
record of the readback-status ECO, sections 3, 4 and 7.

6. First record
===============

Release 2.1 was first recorded at commit 1ef08a0, on trial 12's edit list of
38 spare cells and 68 nets. That run gave SIGNOFF PASS on release 2.0 and
SIGNOFF OPEN on the ECO (8 pins over the data slew limit, worst 76.4 ps), the
release run failed on electrical, ``make handoff`` passed, and the ECO's clock
report read 41.7 ps of clock slew on the result gate's leaf that gained a
spare flip-flop, against 40 ps. Commit db665e6 replaces it.
