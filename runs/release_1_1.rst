.. ==============================================================================
.. release_1_1.rst
.. Release 1.1 of the engine, from a clean checkout of commit c57af60
.. ==============================================================================

===========
Release 1.1
===========

1. Run
======

Release 1.1 is commit c57af60, the error-log ECO on the routed database of
release 1.0 (ECO run record). It was cloned into an empty folder, and the
following were run there in order, with 8 threads for the flow and 8 cores
for the sign-off command:

- ``make signoff SIGNOFF_RECORD=--record``, about 50 minutes. It rebuilt
  release 1.0, applied the ECO, ran the sign-off command on
  ``signoff/bpe.toml`` and on ``signoff/bpe_eco1.toml`` and the project's
  scripts on both layouts,
- ``signoff run signoff/bpe_eco1.toml --release``, with its own output folder,
- ``make handoff``, with 4 threads for the views, beside the release run.

The ECO database of this run is byte-identical to that of trial 10 in the ECO
run record and to a second build of the ECO at the same commit in the project
folder (same DEF checksum). CI of the same commit passed 8 of 8 steps from a
fresh clone in 8.5 minutes.

2. Sign-off
===========

The whole run on both configurations and the release run ended as follows::

    SIGNOFF PASS bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bpe_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bpe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run judged the ECO database with the release bars. Its report has
``release`` true and no check left out, and its record check held the figures
to the rows that the whole run wrote (18 of 18).

Release 1.0, rebuilt in the same run, gave its recorded figures again: setup
+117.9 ps, hold +7.0 ps, mean insertion 320.7 ps, skew 28.3 ps, 52,145 placed
cells and 57.2 mW. The main figures of the ECO database are given in the
following table, beside those of release 1.0 from the same run. Timing, power
and IR drop rest on typical-only macro views, so they are estimates.

================================== ================ ================ ==================
Figure                             Release 1.0      Release 1.1      Limit
================================== ================ ================ ==================
Worst setup slack, both modes      +117.9 ps        +114.9 ps        at least 0
Worst hold slack, both modes       +7.0 ps          +7.0 ps          at least 0
Clock latency (mean, SS)           320.7 ps         320.7 ps         350 ps
Clock skew                         28.3 ps          28.4 ps          80 ps
Port registers from the mean       11.6 ps          11.7 ps          62.5 ps
Clock-pin slew at TT               21.5 ps          21.5 ps          40 ps
Power, workload run                57.2 mW          57.2 mW          none
Static IR drop                     0.85%            0.85%            2%
Router markers, DRC, LVS           none             none             none
Placed standard cells              52,145           52,211           none
Cells added, removed, moved        n/a              186, 120, 0      220, 120, 0
Nets rerouted                      n/a              1,271            1,600
================================== ================ ================ ==================

The ECO's frozen check held the ports, pin shapes, pin order, outline, clock
tree and placement of release 1.0 (7 of 7 items, with the 120 removed cells
named under ``except``), its equivalence check proved the ECO netlist equal to
the netlist of the patched RTL, and its RTL check compared it with the patched
RTL. The bench, coverage and mutant checks ran on the patched copy: lines
100%, branches 238 of 239, mutants 90% (the three survivors of release 1.0).

3. Project scripts
==================

The project's scripts gave the results of the following table on both
layouts.

================== ================ ================ =================================
Script             Release 1.0      Release 1.1      Detail of release 1.1
================== ================ ================ =================================
scan_shift         9 of 9 pass      9 of 9 pass      every chain shifts on the routed
                                                     netlist
reset_check        6 of 6 pass      6 of 6 pass      patched RTL and ECO netlist
check_derates      26 of 26 pass    26 of 26 pass    cells 1.092 and 0.95, macros
                                                     1.144 and 0.90
check_slvt         3.0%             3.1%             1,604 of 52,211 cells
check_utilization  50.3%            50.3%            the floorplan of release 1.0
clock_report       13 of 13 pass    13 of 13 pass    no trunk below M5 beyond pin
                                                     access; skew 47.4 ps and latest
                                                     pin 339.1 ps at SS (macro pins
                                                     in); clock-network slew 30.0 ps
================== ================ ================ =================================

The clock report's aged-slack lines now read the clock gates as sign-off does.
On the ECO database they read +114.9 and +602.8 ps setup and +20.3 ps hold at
SS in the functional and shift modes, equal to sign-off's figures.

4. Hand-off set
===============

``make handoff`` gathered the 18 files of the ECO database and their checksum
list into ``build/handoff/``: the routed database, GDS, netlist, LEF, SPEF and
Liberty for SS, FF and TT, the stand-alone constraints of both modes at the
three corners, the pin order and the aged-slack and clock-wire report. Its
checks gave the results of the following table.

=============================== ==================================================
Check                           Result
=============================== ==================================================
Read-back of LEF, Liberty, SPEF 545 signal pins in the LEF and each view, supplies
                                on M9, every layer obstructed, 53,430 nets in
                                each SPEF
Stand-alone constraints         36 of 36 slack figures equal to sign-off, worst
                                difference 0.03 ps
View timing check               pass, 0 faults in 2,088 figures at SS and at FF
Aging report                    func SS setup +114.9 ps aged, +158.0 ps fresh;
                                hold +20.3 and +22.0 ps
=============================== ==================================================

The LEF and the pin order equal those of release 1.0 (same bytes, and the same
pins in the same order), because the ECO keeps the ports, pins and outline.
``make handoff-1.0`` then built the set of release 1.0 into
``build/handoff_1_0/`` in the same clone, 18 files and their checksum list,
with its checks passing (view timing check 0 faults at SS and FF). The set was
not read into another chip flow, and the typical view and shift mode are
outside the view timing check (integration notes, section 9.3).

5. Open
=======

The macro timing and power are estimates, because the kit gives the macros
typical views only, and the three SPEF files hold one extraction. The latest
clock pin lies 10.9 ps inside the 350 ps insertion limit. The Liberty views
carry no derate, and the chip applies the factors and input margins of the
integration notes, section 9.3. The detailed router moved the wires of about
750 nets that the ECO did not touch, ten clock nets among them. Every sign-off
check and the clock report passed on the result, but those nets' parasitics
differ from release 1.0's. The weak points of the ECO's tests are listed in the
ECO run record.

6. Targets and results
======================

The targets and the measured results of release 1.1 are given in the following
table. Every figure comes from this run.

===================================== ================== ==========================
Target                                Limit              Measured, release 1.1
===================================== ================== ==========================
Uniform throughput (events/kcycle)    at least 1,600     1,714
Bank-disjoint throughput              at least 2,000     2,000
Latency, acceptance to level 5        at most 11 cycles  10
Bench, coverage, mutants, gatesim     pass               pass (patched copy)
Setup slack, both modes, all corners  at least 0         +114.9 ps
Hold slack, both modes, all corners   at least 0         +7.0 ps
Clock skew (registers)                at most 80 ps      28.4 ps
Clock insertion delay (mean, SS)      at most 350 ps     320.7 ps
Clock skew with macro pins, SS        at most 80 ps      47.4 ps
Latest clock pin, SS                  at most 350 ps     339.1 ps
Clock slew, register pins at TT       at most 40 ps      21.5 ps
Clock slew, whole network, SS and FF  at most 40 ps      30.0 ps
Clock wire above last buffer below M5 pin access only    0 um beyond pin access
Static IR drop per rail               at most 2%         0.85%
Power, workload run                   none               57.2 mW
SLVT share of cells                   at most 35%        3.1%
Die area                              at most 21,086 um2 21,085 um2
Placed standard cells                 about 49,000       52,211
Cells of release 1.0 moved            0                  0
Cells added and removed by the ECO    at most 220, 120   186, 120
Nets rerouted by the ECO              at most 1,600      1,271
Router markers, DRC, LVS              none               none
Scan chains shifted (routed netlist)  9 of 9             9 of 9
Control outputs known after reset     all                all
Derates as the timer applies them     26 of 26           26 of 26
Sign-off, both configurations         SIGNOFF PASS       SIGNOFF PASS
===================================== ================== ==========================
