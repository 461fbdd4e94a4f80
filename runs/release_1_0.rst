.. ==============================================================================
.. release_1_0.rst
.. Release 1.0 of the engine, from a clean checkout of commit 5c46ef8
.. ==============================================================================

===========
Release 1.0
===========

1. Run
======

Release 1.0 is commit 5c46ef8. It was cloned into an empty folder, and the
following were run there in order, with 8 threads for the flow and 8 cores
for the sign-off command:

- ``make signoff SIGNOFF_RECORD=--record``, about 30 minutes,
- ``signoff run signoff/bpe.toml --release``, with its own output folder,
- ``make handoff``, with 4 threads for the views, beside the release run.

The netlist is that of commit d1bfca5, and the flow is that of the fifth whole
sign-off. The routed DEF is byte-identical to that run's, and every sign-off
figure is equal apart from the simulator's run time, so the figures of the
fifth whole sign-off's run record hold for the release.

2. Sign-off
===========

The whole run and the release run ended as follows::

    SIGNOFF PASS bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run judged the same layout with the release bars, and its report
has ``release`` true and no check left out. The main figures are given in the
following table. Timing, power and IR drop rest on typical-only macro views,
so they are estimates.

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
Router markers, DRC, LVS           none             none
Die area                           21,085.4 um2     21,086 um2
Synthesized logic cells            24,561           24,561 claimed
Placed standard cells              52,145           none
================================== ================ ==================================

3. Project scripts
==================

The project's scripts on the routed layout gave the results of the following
table.

================== ================ =================================================
Script             Result           Detail
================== ================ =================================================
scan_shift         9 of 9 pass      every chain shifts on the routed netlist
reset_check        6 of 6 pass      RTL and routed netlist, every reset alone
check_derates      26 of 26 pass    cells 1.092 and 0.95, macros 1.144 and 0.90
check_slvt         pass             3.0% of 52,145 cells
check_utilization  pass             50.3% at the floorplan
clock_report       13 of 13 pass    no trunk below M5 beyond pin access; skew
                                    47.3 ps and latest pin 339.1 ps at SS
                                    (macro pins in); clock-network slew 30.0 ps
================== ================ =================================================

The clock report now reads the hand-off parasitics of the sign-off extraction,
so its latest pin is 339.1 ps against the 340.1 ps of the fifth run, which read
the place-and-route tool's extraction.

4. Hand-off set
===============

``make handoff`` gathered 18 files and their checksum list into
``build/handoff/``: the routed database, GDS, netlist, LEF, SPEF and Liberty
for SS, FF and TT, the stand-alone constraints of both modes at the three
corners, the pin order and the aged-slack and clock-wire report. Its checks
gave the results of the following table.

=============================== ==================================================
Check                           Result
=============================== ==================================================
Read-back of LEF, Liberty, SPEF 545 signal pins in the LEF and each view, supplies
                                on M9, every layer obstructed, 53,364 nets in
                                each SPEF
Stand-alone constraints         36 of 36 slack figures equal to sign-off, worst
                                difference 0.03 ps
View timing check               pass, 0 faults at SS and FF
Aging report                    func SS setup +117.9 ps aged, +160.9 ps fresh;
                                hold +20.3 and +22.0 ps
=============================== ==================================================

The set was not read into another chip flow, and the typical view and shift
mode are outside the view timing check (integration notes, section 9.3).

5. Open
=======

The macro timing and power are estimates, because the kit gives the macros
typical views only, and the three SPEF files hold one extraction. The latest
clock pin lies 10.9 ps inside the 350 ps insertion limit. The Liberty views
carry no derate, and the chip applies the factors and input margins of the
integration notes, section 9.3. The clock report's shift-mode slack lines read
the kit's clock-gate views and are not shift-mode figures. The mutant survivors
left change no specified behaviour (mutant record).

6. Targets and results
======================

The targets and the measured results of release 1.0 are given in the following
table. Every figure comes from this run at commit 5c46ef8,
which rebuilt the block from a clean checkout. Its layout and sign-off figures
equal those of the fifth whole sign-off at commit f0423ea. Timing, power
and IR drop rest on typical-only macro views, so they are estimates. The block is one flat level,
so no flat timing across a hierarchy applies.

===================================== ================== ==========================
Target                                Limit              Measured
===================================== ================== ==========================
Uniform throughput (events/kcycle)    at least 1,600     1,714
Bank-disjoint throughput              at least 2,000     2,000
Latency, acceptance to level 5        at most 11 cycles  10
Bench, coverage, mutants, gatesim     pass               pass
Setup slack, both modes, all corners  at least 0         +117.9 ps
Hold slack, both modes, all corners   at least 0         +7.0 ps
Clock skew (registers)                at most 80 ps      28.3 ps
Clock insertion delay (mean, SS)      at most 350 ps     320.7 ps
Clock skew with macro pins, SS        at most 80 ps      47.3 ps
Latest clock pin, SS                  at most 350 ps     339.1 ps
Clock slew, register pins at TT       at most 40 ps      21.5 ps
Clock slew, whole network, SS and FF  at most 40 ps      30.0 ps
Clock wire above last buffer below M5 pin access only    0 um beyond pin access
Static IR drop per rail               at most 2%         0.85%
Power, workload run                   none               57.2 mW
SLVT share of cells                   at most 35%        3.0%
Die area                              at most 21,086 um2 21,085 um2
Synthesized logic cells               24,561 claimed     24,561
Placed standard cells                 about 49,000       52,145
Utilization at the floorplan          50%                50.3% with taps
Router markers, DRC, LVS              none               none
Scan chains shifted (routed netlist)  9 of 9             9 of 9
Control outputs known after reset     all                all
Derates as the timer applies them     26 of 26           26 of 26
Sign-off                              SIGNOFF PASS       SIGNOFF PASS
===================================== ================== ==========================
