.. ==============================================================================
.. release_2_3.rst
.. Release 2.3 of the engine, from a clean checkout of commit 11605c6
.. ==============================================================================

===========
Release 2.3
===========

1. Run
======

Release 2.3 is commit 11605c6: release 2.2 built on a release 2.0 layout whose
routed ECO sizes up the driver of any clock tree net above 39 ps on sign-off's
extraction (run record of the clock slew at tree buffer pins). It was cloned
into an empty folder, and the following were run there, with 8 threads for the
flow, 4 for the ECO stages and 8 cores for the sign-off command:

- ``make signoff SIGNOFF_RECORD=--record``, 116 minutes, about 36 of them for
  the layouts, 45 for the two sign-off runs and 35 for the project's scripts.
  It built the netlist and the release 2.0 layout,
  derived release 2.1's edit list again and found it equal to the committed
  one, ran release 2.1's ECO stage, checked the hand-made edit list of the
  urgency change against its netlist, ran that change's ECO stage, the views of
  both layouts and the mask comparison, then the sign-off command on
  ``signoff/bpe.toml`` and ``signoff/bpe_eco3.toml``, the status-hold proof and
  the project's scripts on both layouts, checked the committed clock slews of
  the release 2.0 layout against its clock report, and wrote both runs' figures
  to ``runs/signoff.csv``,
- ``signoff run signoff/bpe_eco3.toml --release``, with its own output folder,
- ``make handoff``, the hand-off set of release 2.3.

The routed DEFs came out with checksums ad12c2be7a08 (release 2.0 layout),
d4f65464baa6 (release 2.1 change) and 6b8429bdd0d8 (urgency change), the same
as the layouts of the working tree at that commit. The routed ECO sized one
buffer, ``clkbuf_0__07812_``, from BUFx8 to BUFx10. The edit-list check
compared the urgency change's edited netlist with the synthesized one at
10,125 endpoints and found none differing, with 34 nets whose pins change.

2. Sign-off
===========

The two runs of ``make signoff`` ended as follows::

    SIGNOFF PASS bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bpe_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The urgency change passed every check, among them equivalence with the
patched netlist, the RTL match, frozen against the DEF of release 2.1's change
(ports, pins, pin order, outline, base layers, the clock tree with the one
spare flip-flop excepted, and V5 to V8 and M6 to M9 unchanged), crossings,
DRC, LVS, routing, slack, clocks, electrical, power, IR drop, the bench,
coverage, mutants and gatesim on the patched copy, and its goals, which are
given in the following table.

====================== ================ ================
Figure                 Aim              Release 2.3
====================== ================ ================
Cells added            at most 0        0
Cells removed          at most 0        0
Cells moved            at most 0        0
Cells resized          at most 0        0
Nets rerouted          at most 34       34
Setup slack            at least 62.5 ps 77.6 ps
Workload power         at most 56.674   56.620 mW
Clock network power    at most 2.367    2.356 mW
====================== ================ ================

The release 2.0 layout met its own goals, among them a setup slack of 77.6 ps
(at least 62.5) and a workload power of 56.616 mW (at most 56.623). The bench
goals (1,714 and 2,000 events per thousand cycles, latency 10) and the die
area (21,085 um2) met theirs too. The bench passed its twelve runs, coverage
reached 777 of 777 lines and 241 of 242 branches, and the mutant check caught
27 of 30 and 20 of 20 control mutants, leaving survivors 4, 21 and 23 as in
the earlier releases (mutant record, section 4). The RTL check proved 6,428 of
6,430 registers' next states; the two left, bit 6 of ``lane_syndrome_q`` of
level 1's two return lanes, rest on 20,000 random cycles as in the earlier
releases. The electrical check's worst slew at SS is a pin of release 2.1's
change::

    slew/func/SS 0 pins over; worst spare_c22_nor2_1/A 0.06625 ns (at most 0.07)

The release run, ``signoff run signoff/bpe_eco3.toml --release``, judged the
same layout with the release bars, under which nothing may stay open, and ended
as follows::

    SIGNOFF PASS bpe_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed against the figures that the first run wrote.

The worst slack of both modes at each corner on the two layouts is given in
the following table (sign-off's slack check, ps).

================ ============= ============= ============= =============
Mode, corner     Setup 2.0     Setup 2.3     Hold 2.0      Hold 2.3
================ ============= ============= ============= =============
func, SS         +77.6         +77.6         +30.3         +30.3
func, TT         +401.8        +401.7        +18.7         +18.6
func, FF         +447.7        +447.6        +9.5          +9.5
shift, SS        +710.6        +703.7        +30.3         +30.3
shift, TT        +890.2        +885.5        +18.7         +18.6
shift, FF        +985.3        +981.8        +9.5          +9.5
================ ============= ============= ============= =============

3. Project scripts
==================

The project's scripts gave the following results on the two layouts.

======================= ======================================= =================================================
Script                  Release 2.0 layout                      Release 2.3
======================= ======================================= =================================================
ECO stage check         n/a                                     10 of 10 (and 10 of 10 for release 2.1's stage)
Status-hold proof       pass on ``rtl``                         pass on the copy with both ECOs' patches
Scan shift              9 of 9 chains                           9 of 9 chains, chain 1 two flip-flops and chains
                                                                0 and 8 one longer than in release 2.0
Reset check             6 of 6 cases                            6 of 6 cases, patched RTL and ECO netlist
Derates                 26 of 26                                26 of 26
SLVT share              3.3%, pass                              3.3%, pass
Spare cells             5 of 5, 576 unused                      5 of 5, 530 unused and the 46 of both edit lists
Utilization             pass                                    pass
Clock report            14 of 14, worst tree pin 38.3 ps        14 of 14, worst tree pin 38.4 ps
Census                  5 of 5, 10.321 mW of standard cells     5 of 5, 10.325 mW of standard cells
Mask layers             none held changed                       V1, M2, V2, M3, V3, M4, V4 and M5 changed
======================= ======================================= =================================================

4. Figures
==========

The main figures of the two layouts, both from this run, are given in the
following table beside those of release 2.2 (run record of release 2.2).

==================================== ============== ============== ==============
Figure                               Release 2.2    2.0 layout     Release 2.3
==================================== ============== ============== ==============
Aged setup slack, SS (ps)            +81.0          +77.6          +77.6
Hold slack (ps)                      +9.5           +9.5           +9.5
Latest clock pin, SS (ps)            273.8          273.7          273.8
Clock skew, registers (ps)           25.4           25.3           25.3
Worst slew, every tree pin (ps)      40.1           38.3           38.4
Worst slew at clock pins, TT (ps)    26.4           26.5           26.5
Worst data slew, SS (ps)             69.8           62.6           66.3
Workload power (mW)                  56.618         56.616         56.620
Clock network power (mW)             2.356          2.354          2.356
Static IR drop                       0.84%          0.84%          0.84%
Wire length (um)                     550,977        550,544        551,087
Placed standard cells                44,021         44,026         44,026
==================================== ============== ============== ==============

The worst tree pin of release 2.2, 40.1 ps, is the one that the run record of
the clock slew at tree buffer pins reads on its layout; its clock report read
37.4 ps at clock pins only.

``make handoff`` wrote the hand-off set of release 2.3 to ``build/handoff/``
with ``masks.txt`` (V1 to V4 and M2 to M5 against release 2.1's change, none of
the held layers), and every check passed, in 37 minutes. The Liberty views'
check found 0 faults in 2,088 figures at each of SS and FF, and the
stand-alone constraints gave sign-off's 36 slacks within 0.03 ps. The set's
LEF holds the same 4,450 lines as the views of the release 2.0 layout, equal
once sorted. ``make handoff-2.0`` was not run for this release, and the GDS of
release 2.3 was not compared with that of release 2.2.

CI passed 9 of 9 steps on commit 2be7310, which adds records to 11605c6, in 16
minutes, and on commit 62a3773, this record, in 13 minutes, each from a fresh
clone with an empty HOME.
