.. ==============================================================================
.. release_2_1.rst
.. Release 2.1 of the engine, from a clean checkout of commit 789ac3e
.. ==============================================================================

===========
Release 2.1
===========

1. Run
======

Release 2.1 is commit 789ac3e: release 2.0 with the readback-status change
(BPE interface specification, section 6.5) made in metal on its routed
database (run record of the readback-status ECO, trial 28). It was cloned into
an empty folder, and the following were run there, with 8 threads for the
flow, 4 for the ECO stage and 8 cores for the sign-off command:

- ``make signoff SIGNOFF_RECORD=--record``, about 90 minutes. It built the netlist
  and the layout of release 2.0, the patched copy and its netlist, derived the
  edit list again and found it equal to the committed one, ran the ECO stage,
  the views of both layouts and the mask comparison, then the sign-off command
  on ``signoff/bpe.toml`` and ``signoff/bpe_eco2.toml`` and the project's
  scripts on both layouts, checked the committed clock slews of release 2.0
  against its clock report, and wrote both runs' figures to
  ``runs/signoff.csv``,
- ``signoff run signoff/bpe_eco2.toml --release``, with its own output folder,
- ``make handoff``, the hand-off set of the ECO database, then
  ``make handoff-2.0``, that of release 2.0.

The routed DEF of release 2.0 came out with checksum eb9efa327ba6 again, and
the ECO's with checksum a78bd79e1877, that of trial 28. CI of commit 789ac3e
passed 8 of 8 steps from a fresh clone with an empty HOME in 16 minutes,
beside this run, the ECO configuration's lock, design, bench, coverage and
mutants among them.

2. Sign-off
===========

The two runs of ``make signoff`` ended as follows::

    SIGNOFF PASS bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bpe_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 2.0 still signs off with its recorded figures. The ECO passed every
check, among them equivalence with the patched netlist, the RTL match, frozen
(ports, pins, pin order, outline, base layers, clock tree with the three spare
flip-flops excepted, and V5 to V8 and M6 to M9 unchanged), crossings, DRC,
LVS, routing, slack, clocks, electrical, power, IR drop, the bench, coverage,
mutants and gatesim on the patched copy, and the twelve goals. The goals are
given in the following table.

====================== ================ ================
Figure                 Aim              ECO
====================== ================ ================
Cells added            at most 0        0
Cells removed          at most 0        0
Cells moved            at most 0        0
Cells resized          at most 0        0
Nets rerouted          at most 61       61
Setup slack            at least 62.5 ps 81.0 ps
Workload power         at most 56.671   56.617 mW
Clock network power    at most 2.366    2.355 mW
====================== ================ ================

The bench goals (1,714 and 2,000 events per thousand cycles, latency 10) and
the die area (21,085 um2) met theirs too. The RTL check of both
configurations proved all but 2 of its 22,779 and 22,788 compare points. The
two left, bit 6 of ``lane_syndrome_q`` of level 1's two return lanes, rest on
20,000 random cycles, as in the earlier releases' runs, which the records of
those releases did not state. The electrical check's slew items at
SS read as follows, the worst pin 0.2 ps inside the limit::

    slew/func/SS 0 pins over; worst spare_c24_buf_0/A 0.0698 ns (at most 0.07)
    slew/shift/SS 0 pins over; worst spare_c24_buf_0/A 0.0698 ns (at most 0.07)

The release run, ``signoff run signoff/bpe_eco2.toml --release``, judged the
same ECO layout with the release bars, under which nothing may stay open, and
ended as follows::

    SIGNOFF PASS bpe_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 18 of 18 items against the figures that the first run
wrote.

The worst slack of both modes at each corner, before and after the change,
is given in the following table (sign-off's slack check, the lesser of the
register and output paths, ps).

================ ============= ============= ============= =============
Mode, corner     Setup 2.0     Setup ECO     Hold 2.0      Hold ECO
================ ============= ============= ============= =============
func, SS         +81.0         +81.0         +30.3         +30.3
func, TT         +323.7        +323.9        +18.7         +18.7
func, FF         +396.0        +395.9        +9.5          +9.5
shift, SS        +710.6        +703.7        +30.3         +30.3
shift, TT        +890.2        +885.5        +18.7         +18.7
shift, FF        +985.3        +981.8        +9.5          +9.5
================ ============= ============= ============= =============

3. Project scripts
==================

The project's scripts gave the following results on the two layouts.

======================= ======================================= =================================================
Script                  Release 2.0                             ECO
======================= ======================================= =================================================
ECO stage check         n/a                                     10 of 10
Scan shift              9 of 9 chains                           9 of 9 chains, chains 1 and 8 one flip-flop longer
Reset check             6 of 6 cases                            6 of 6 cases, patched RTL and ECO netlist
Derates                 26 of 26                                26 of 26
SLVT share              3.3%, pass                              3.3%, pass
Spare cells             5 of 5, 576 unused                      5 of 5, 545 unused and the 31 of the edit list
Utilization             50.8% at the floorplan, pass            50.8% at the floorplan, pass
Clock report            14 of 14                                14 of 14, worst clock slew at clock pins 37.4 ps
Census                  5 of 5, 10.319 mW of standard cells     5 of 5, 10.321 mW of standard cells
Mask layers             none held changed                       V1, M2, V2, M3, V3, M4, V4 and M5 changed
======================= ======================================= =================================================

The clock slews of release 2.0's clock report equalled the committed
``eco/eco2_clock_slews.txt`` that the gate change reads. The stage's check
set apart 2 router markers between ``net39300`` and its twin on the old via of
its driver's pin, and the whole ECO layout's DRC found none.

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
Clock skew, registers (ps)           25.2           25.3
Worst clock slew at clock pins (ps)  37.4           37.4
Worst data slew, SS (ps)             62.6           69.8
Workload power (mW)                  56.614         56.617
Clock network power (mW)             2.354          2.355
Static IR drop                       0.84%          0.84%
Wire length (um)                     550,436        550,783
Wire on M6 and M7 (um)               148,189        148,189
Placed standard cells                44,021         44,021
==================================== ============== ==============

``make handoff`` wrote the hand-off set of the ECO database to
``build/handoff/`` with ``masks.txt``, and every check passed. The Liberty
views' check found 0 faults in 2,088 figures at each of SS and FF, and the
stand-alone constraints gave sign-off's 36 slacks within 0.05 ps, the rounding
of sign-off's report. ``make handoff-2.0`` then wrote release 2.0's set to
``build/handoff_2_0/``, whose views' check also found 0 faults. The two sets'
pin order files are equal. Their LEF files hold the same 4,450 lines, and
sorted they are equal, but the ECO's abstract gives the supply pins ``VDD``
and ``VSS`` ahead of the 545 signal pins, and release 2.0's after them. The
stage's check found the PINS section of the ECO's DEF equal to release 2.0's.

5. Earlier records
==================

Release 2.1 was recorded at commit db665e6, on trial 22's edit list of 33
spare cells and 63 nets. That run gave SIGNOFF PASS on release 2.0 and SIGNOFF
OPEN on the ECO, with the 3 pins of the level-2 readback register's net at
73.8 ps against 70 ps, the release run failed on electrical alone, and
``make handoff`` passed. The tap of that register's BUFx6f copy, routed as a
branch from its driver, replaced the register's own output in trial 28.

Release 2.1 was first recorded at commit 1ef08a0, on trial 12's edit list of
38 spare cells and 68 nets. That run gave SIGNOFF PASS on release 2.0 and
SIGNOFF OPEN on the ECO (8 pins over the data slew limit, worst 76.4 ps), the
release run failed on electrical, ``make handoff`` passed, and the ECO's clock
report read 41.7 ps of clock slew on the result gate's leaf that gained a
spare flip-flop, against 40 ps. Commit db665e6 replaced it.
