.. ==============================================================================
.. release_2_0.rst
.. Release 2.0 of the engine, from a clean checkout of commit ce14698
.. ==============================================================================

===========
Release 2.0
===========

1. Run
======

Release 2.0 is commit ce14698. It was cloned into an empty folder, and the
following were run there, with 8 threads for the flow and 8 cores for the
sign-off command:

- ``make signoff SIGNOFF_RECORD=--record``, about 30 minutes. It built the
  netlist and the layout, ran the sign-off command on ``signoff/bpe.toml`` and
  the project's scripts on the routed layout, and wrote the run's figures to
  ``runs/signoff.csv``,
- ``signoff run signoff/bpe.toml --release``, with its own output folder,
- ``make handoff``, with 4 threads for the views,
- ``make picture``, which made the README's picture.

The routed DEF of this run is byte-identical to that of trial T56 and to
layouts of commit 59a5929 at 4 and 8 threads (checksum eb9efa327ba6). Commit
59a5929 differs from the release commit only in ``signoff/pending``, which no
step of the layout reads. On its 4-thread layout,
``signoff run signoff/bpe.toml --only timing,power`` passed all 9 checks of
the two groups: electrical (13 of 13), parasitics, slack (36 of 36), corners,
constrained, clocks (16 of 16), exceptions, sdc and power. The release
commit itself, laid out from a clean checkout at 4 threads through routing,
gave the same DEF, and ``signoff run signoff/bpe.toml --only timing`` passed
all 8 checks of the group on it. CI of commit c888615, which adds the records
of this run, passed 7 of 7 steps from a fresh clone with an empty HOME. A later commit that stops the
tree stage from loading the extraction rules, which its own clock wire values
ended at once, gives the same DEF (recovery run record).

Three earlier attempts did not reach a signed-off release. Commit 9235c68
(trial T30) failed the routing check on one V4 cut fault that the router left
at a level-1 macro pin. Commit e7f0db9 (trial T29) and commit b6c7765 (trial
T40) gave SIGNOFF OPEN on the workload power goal, at 57.739 and 57.145 mW
against at most 56.623 mW. The figures of b6c7765 are given beside this run's
in section 4.

2. Sign-off
===========

The whole run of ``make signoff`` ended as follows::

    SIGNOFF PASS bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run, ``signoff run signoff/bpe.toml --release``, judged the same
layout with the release bars and ended as follows::

    SIGNOFF PASS bpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed: bench (16 runs), coverage, mutants, gatesim, size,
equivalence, RTL match, structure, crossings, placement, macros, grid,
routing, power, IR drop, DRC, LVS, corners, parasitics, slack, clocks,
electrical, SDC, constrained, exceptions and the seven goals, among them the
workload power (56.614 mW against at most 56.623 mW), the clock network power
(2.354 mW against 3.151 mW) and the setup slack (+81.0 ps against +62.5 ps).
The mutant check passed with the same three survivors noted as at b6c7765.

3. Project scripts
==================

The project's scripts on the routed layout and the extracted parasitics gave
the following results.

======================= ==================================================================
Script                  Result
======================= ==================================================================
Scan shift              9 of 9 chains
Reset check             6 of 6 cases
Derates                 26 of 26
SLVT share              3.3%, pass
Spare cells             5 of 5 (576 spare cells, farthest cell 11.9 um from a cluster)
Utilization             50.8% at the floorplan, pass
Clock report            14 of 14; latest clock pin 273.7 ps against the 325 ps aim
Census                  5 of 5; standard-cell power 10.319 mW against 10.335 mW
======================= ==================================================================

4. Figures
==========

The main figures of the run are given in the following table beside those of
release 1.1 and of the first record of release 2.0 at b6c7765.

==================================== ============== ============== ==============
Figure                               Release 1.1    b6c7765        Release 2.0
==================================== ============== ============== ==============
Aged setup slack, SS (ps)            +114.9         +74.3          +81.0
Hold slack (ps)                      +7.0           +5.8           +9.5
Mean register clock arrival, SS (ps) 320.7          214.7          260.1
Latest clock pin, SS (ps)            339.1          223.4          273.7
Clock skew with macro pins, SS (ps)  47.4           27.1           39.4
Worst clock slew at clock pins (ps)  30.0           36.3           37.4
Placed standard cells                52,211         43,119         44,021
Cells placed beyond synthesis        27,363         17,647         18,549
Cell area (um2)                      6,850.1        6,755.8        6,665.9
Workload power (mW)                  57.167         57.145         56.614
Standard-cell power (mW)             10.879         10.849         10.319
Clock network power (mW)             3.151          2.557          2.354
Static IR drop                       0.85%          0.84%          0.84%
Wire length (um)                     542,090        546,746        550,436
==================================== ============== ============== ==============

The power goal is met by 9 uW. The macros' part of the workload power moves
with the layout (46.295 mW here, 46.288 mW in release 1.1), so a change on the
routed database must be judged on the whole goal again.

5. Hand-off
===========

``make handoff`` built the GDS, LEF, netlist, the three SPEF files, the
Liberty views and the stand-alone constraints, and wrote the hand-off set
with its checksums. The stand-alone constraints of the six modes and corners
agreed with the sign-off report within 0.032 ps on all 36 figures. The check
of the Liberty views against the routed block passed at both corners, with 0
faults in 2,088 figures each. Without derates the largest error was 0.84 ps
pessimistic and the largest optimism 0.22 ps, and the outputs under the
long-life derates lay within 2.42 ps. The LEF of the views equals that of
release 1.1 and of the first record of release 2.0 byte for byte (547 pins,
316.17 by 66.69 um), and the pin order of the routed layout equals that of
release 1.1 line for line. The aging derate costs 46.0 ps of setup at SS
(+81.0 ps aged against +127.0 ps fresh) and 3.4 ps of hold.

The LVT tree moved the mean register clock arrival at SS from 214.7 to
260.1 ps, and the input margins that the chip adds to the views' setup and
hold requirements grew with it (integration notes, section 9.3). At SS they
are 36 and 31 ps on the event links, against 31 and 28 ps at b6c7765.

6. Not checked
==============

The power and timing of paths through the macros rest on their typical-only
views, so they are estimates, as in release 1.1. Whether the LVT clock tree
ages or varies more than the uniform derates assume was not judged, since the
kit gives no data on it.

7. Targets and results
======================

The targets and the measured results of release 2.0 are given in the following
table. Every figure comes from this run.

===================================== ================== ==========================
Target                                Limit              Measured, release 2.0
===================================== ================== ==========================
Uniform throughput (events/kcycle)    at least 1,600     1,714
Bank-disjoint throughput              at least 2,000     2,000
Latency, acceptance to level 5        at most 11 cycles  10
Bench, coverage, mutants, gatesim     pass               pass
Setup slack, both modes, all corners  at least 0         +81.0 ps
Hold slack, both modes, all corners   at least 0         +9.5 ps
Clock skew (registers)                at most 80 ps      25.2 ps
Clock insertion delay (mean, SS)      at most 350 ps     260.1 ps
Clock skew with macro pins, SS        at most 80 ps      39.4 ps
Latest clock pin, SS                  at most 350 ps     273.7 ps
Clock slew, register pins at TT       at most 40 ps      26.4 ps
Clock slew, clock pins, SS and FF     at most 40 ps      37.4 ps
Clock wire above last buffer below M5 pin access only    0 um beyond pin access
Static IR drop per rail               at most 2%         0.84%
Power, workload run                   none               56.61 mW
SLVT share of cells                   at most 35%        3.3%
Die area                              at most 21,086 um2 21,085 um2
Placed standard cells                 about 49,000       44,021
Router markers, DRC, LVS              none               none
Scan chains shifted (routed netlist)  9 of 9             9 of 9
Control outputs known after reset     all                all
Derates as the timer applies them     26 of 26           26 of 26
Spare cell check                      5 of 5             5 of 5
Liberty view check                    0 faults           0 faults
Sign-off                              SIGNOFF PASS       SIGNOFF PASS
===================================== ================== ==========================

The aims of release 2.0 against release 1.1 are given in the following table.
The figures of release 1.1 come from its census and release runs, those of
release 2.0 from its release run.

===================================== ============== ============== ====================== ========
Figure                                Release 1.1    Release 2.0    Aim                    Status
===================================== ============== ============== ====================== ========
Cells placed beyond synthesis         27,363         18,549         at most 19,154         met
Standard-cell power, workload (mW)    10.879         10.319         at most 10.335         met
Clock network power, workload (mW)    3.151          2.354          at most 3.151          met
Aged setup slack at SS (ps)           +114.9         +81.0          at least +62.5         met
Latest clock pin at SS (ps)           339.1          273.7          at most 325            met
Spare cells                           0              576            at least 400           met
Locked limits, outline, pins          met            met            met                    met
===================================== ============== ============== ====================== ========
