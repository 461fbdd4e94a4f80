.. ==============================================================================
.. release_2_2.rst
.. Release 2.2 of the engine, from a clean checkout of commit f33f4f5
.. ==============================================================================

===========
Release 2.2
===========

1. Run
======

Release 2.2 is commit f33f4f5: release 2.1 with the urgency change (BPE
interface specification, section 6.4) made in metal on its routed database
(run record of the urgency ECO, trial h5). It was cloned into an empty folder,
and the following were run there, with 8 threads for the flow, 4 for the ECO
stages and 8 cores for the sign-off command:

- ``make signoff SIGNOFF_RECORD=--record``, about 50 minutes. It built the
  netlist and layout of release 2.0, derived release 2.1's edit list again and
  found it equal to the committed one, ran release 2.1's ECO stage, built the
  copy with both ECOs' patches and its netlist, checked the hand-made edit list
  of the change against that netlist, ran the change's ECO stage, the views of
  releases 2.0 and 2.2 and the mask comparison, then the sign-off command on
  ``signoff/bpe.toml`` and ``signoff/bpe_eco3.toml``, the status-hold proof
  and the project's scripts on both layouts, checked the committed clock slews
  of release 2.0 against its clock report, and wrote both runs' figures to
  ``runs/signoff.csv``,
- ``signoff run signoff/bpe_eco3.toml --release``, with its own output folder,
- ``make handoff``, the hand-off set of release 2.2.

The routed DEFs came out with checksums eb9efa327ba6 (release 2.0) and
a78bd79e1877 (release 2.1) again, and the change's with 2bb7a76f5627, that of
trial h5. The edit-list check compared the edited netlist with the synthesized
one at 10,125 endpoints and found none differing, with 34 nets whose pins
change.

2. Sign-off
===========

The two runs of ``make signoff`` ended as follows::

    SIGNOFF PASS bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bpe_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 2.0 still signs off with its recorded figures. The change passed every
check, among them equivalence with the patched netlist, the RTL match, frozen
against release 2.1's DEF (ports, pins, pin order, outline, base layers, the
clock tree with the one spare flip-flop excepted, and V5 to V8 and M6 to M9
unchanged), crossings, DRC, LVS, routing, slack, clocks, electrical, power,
IR drop, the bench, coverage, mutants and gatesim on the patched copy, and its
goals, which are given in the following table.

====================== ================ ================
Figure                 Aim              Release 2.2
====================== ================ ================
Cells added            at most 0        0
Cells removed          at most 0        0
Cells moved            at most 0        0
Cells resized          at most 0        0
Nets rerouted          at most 34       34
Setup slack            at least 62.5 ps 81.0 ps
Workload power         at most 56.674   56.618 mW
Clock network power    at most 2.367    2.356 mW
====================== ================ ================

The bench goals (1,714 and 2,000 events per thousand cycles, latency 10) and
the die area (21,085 um2) met theirs too. The bench passed its twelve runs,
coverage reached 777 of 777 lines and 241 of 242 branches, and the mutant
check caught 27 of 30 and 20 of 20 control mutants, leaving survivors 4, 21 and
23 as in the earlier releases (mutant record, section 4). The RTL check proved
6,428 of 6,430 registers' next states; the two left, bit 6 of
``lane_syndrome_q`` of level 1's two return lanes, rest on 20,000 random cycles
as in the earlier releases. The electrical check's worst slew at SS is release
2.1's pin::

    slew/func/SS 0 pins over; worst spare_c24_buf_0/A 0.0698 ns (at most 0.07)

The release run, ``signoff run signoff/bpe_eco3.toml --release``, judged the
same layout with the release bars, under which nothing may stay open, and ended
as follows::

    SIGNOFF PASS bpe_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed against the figures that the first run wrote.

The worst slack of both modes at each corner, before and after the change, is
given in the following table (sign-off's slack check, ps).

================ ============= ============= ============= =============
Mode, corner     Setup 2.0     Setup 2.2     Hold 2.0      Hold 2.2
================ ============= ============= ============= =============
func, SS         +81.0         +81.0         +30.3         +30.3
func, TT         +402.5        +402.3        +18.7         +18.7
func, FF         +447.5        +447.7        +9.5          +9.5
shift, SS        +710.6        +703.7        +30.3         +30.3
shift, TT        +890.2        +885.5        +18.7         +18.7
shift, FF        +985.3        +981.8        +9.5          +9.5
================ ============= ============= ============= =============

3. Project scripts
==================

The project's scripts gave the following results on the two layouts.

======================= ======================================= =================================================
Script                  Release 2.0                             Release 2.2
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
Clock report            14 of 14                                14 of 14, worst clock slew at clock pins 37.4 ps
Census                  5 of 5, 10.319 mW of standard cells     5 of 5, 10.323 mW of standard cells
Mask layers             none held changed                       V1, M2, V2, M3, V3, M4, V4 and M5 changed
                                                                against release 2.1
======================= ======================================= =================================================

4. Figures
==========

The main figures of the release 2.0 layout and of the change, both from this
run, are given in the following table.

==================================== ============== ==============
Figure                               Release 2.0    Release 2.2
==================================== ============== ==============
Aged setup slack, SS (ps)            +81.0          +81.0
Hold slack (ps)                      +9.5           +9.5
Latest clock pin, SS (ps)            273.7          273.8
Clock skew, registers (ps)           25.2           25.4
Worst clock slew at clock pins (ps)  37.4           37.4
Worst data slew, SS (ps)             62.6           69.8
Workload power (mW)                  56.614         56.618
Clock network power (mW)             2.354          2.356
Static IR drop                       0.84%          0.84%
Wire length (um)                     550,436        550,977
Wire on M6 and M7 (um)               148,189        148,189
Placed standard cells                44,021         44,021
==================================== ============== ==============

``make handoff`` wrote the hand-off set of release 2.2 to ``build/handoff/``
with ``masks.txt``, and every check passed. The Liberty views' check found 0
faults in 2,088 figures at each of SS and FF, and the stand-alone constraints
gave sign-off's 36 slacks within 0.05 ps. The set's LEF holds the same 4,450
lines as release 2.0's views, equal once sorted, and sign-off's frozen check
found the ports, pin shapes and pin order equal to release 2.1's.
``make handoff-2.0`` was not run for this release.

CI passed 9 of 9 steps on commit d4a04e4, which adds this release's records to
f33f4f5, in 14 minutes from a fresh clone with an empty HOME, the status-hold
proof and the urgency ECO configuration's lock, design, bench, coverage and
mutants among them.

5. Earlier record
=================

A clean checkout of commit 4cd4993, the change's first form before its review
(run record of the urgency ECO, trial h3), was run the same way with
``make signoff SIGNOFF_RECORD=--record`` and gave SIGNOFF PASS on both
configurations with every project script passing. The review then found the
first form holding ready low while a replaced readback waited, and that run's
figures were not kept.
