.. ==============================================================================
.. release_2_0.rst
.. Release 2.0 of the engine, from a clean checkout of commit b6c7765
.. ==============================================================================

===========
Release 2.0
===========

1. Run
======

Release 2.0 is commit b6c7765. It was cloned into an empty folder, and the
following were run there, with 8 threads for the flow and 8 cores for the
sign-off command:

- ``make signoff SIGNOFF_RECORD=--record``, about 30 minutes. It built the
  netlist and the layout, ran the sign-off command on ``signoff/bpe.toml`` and
  the project's scripts on the routed layout, and wrote the run's figures to
  ``runs/signoff.csv``,
- ``signoff run signoff/bpe.toml --release``, with its own output folder,
- ``make handoff``, with 4 threads for the views,
- ``make picture``, which made the README's picture.

The routed DEF of this run is byte-identical to that of trial T40 and to a
layout of the same commit at 4 threads through routing (checksum
807b0eed0abb), on which ``signoff run signoff/bpe.toml --only timing`` passed
all 8 checks of the group: electrical (13 of 13), parasitics, slack (36 of
36), corners, constrained, clocks (16 of 16), exceptions and sdc. Later
commits that move the tree's arguments into the flow configuration give the
same DEF (recovery run record). CI of commit 2281043, which adds the records
of this run, passed 7 of 7 steps from a fresh clone with an empty HOME.

Two earlier attempts did not reach a release. Commit 9235c68 (trial T30)
failed the routing check on one V4 cut fault that the router left at a
level-1 macro pin. Commit e7f0db9 (trial T29) gave SIGNOFF OPEN on the same
open power goal, with a latest clock pin of 329.8 ps against the 325 ps aim,
and its hand-off stopped at the check of the Liberty views, whose cause was
then traced and fixed (run record of the view check of release 2.0). Its
figures are given beside this run's in section 4.

2. Sign-off
===========

The whole run and the release run ended as follows::

    SIGNOFF OPEN bpe (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL bpe (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The release run judged the same layout with the release bars, which allow no
open item, so the listed goal failed it. The open goal is the workload power
(``fail power_mw: 57.145 (at most 56.623)``), listed in ``signoff/pending``
with its cause. The other six goals passed, the setup slack among them
(+74.3 ps against +62.5 ps). Every other check passed: bench (16 runs),
coverage, mutants, gatesim, size, equivalence, RTL match, structure,
crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS,
corners, parasitics, slack, clocks, electrical, SDC, constrained and
exceptions. The mutant check passed with three survivors noted, and the RTL
match rests for 2 of its 22,779 compare points on 20,000 random cycles, as
the command reports.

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
SLVT share              8.3%, pass
Spare cells             5 of 5 (576 spare cells, farthest cell 11.9 um from a cluster)
Utilization             50.8% at the floorplan, pass
Clock report            14 of 14; latest clock pin 223.4 ps against the 325 ps aim
Census                  4 of 5; standard-cell power 10.849 mW against 10.335 mW, listed
======================= ==================================================================

4. Figures
==========

The main figures of the run are given in the following table beside those of
release 1.1 and of the attempt at e7f0db9.

==================================== ============== ============== ==============
Figure                               Release 1.1    e7f0db9        Release 2.0
==================================== ============== ============== ==============
Aged setup slack, SS (ps)            +114.9         +72.9          +74.3
Hold slack (ps)                      +7.0           +7.7           +5.8
Mean register clock arrival, SS (ps) 320.7          312.5          214.7
Latest clock pin, SS (ps)            339.1          329.8          223.4
Clock skew with macro pins, SS (ps)  47.4           49.9           27.1
Placed standard cells                52,211         43,664         43,119
Cells placed beyond synthesis        27,363         18,192         17,647
Cell area (um2)                      6,850.1        6,949.9        6,755.8
Workload power (mW)                  57.167         57.739         57.145
Standard-cell power (mW)             10.879         11.441         10.849
Clock network power (mW)             3.151          3.001          2.557
Static IR drop                       0.85%          0.84%          0.84%
Wire length (um)                     542,090        545,941        546,746
==================================== ============== ============== ==============

5. Hand-off
===========

``make handoff`` built the GDS, LEF, netlist, the three SPEF files, the
Liberty views and the stand-alone constraints, and wrote the hand-off set
with its checksums. The stand-alone constraints of the six modes and corners
agreed with the sign-off report within 0.014 ps on all 36 figures. The check
of the Liberty views against the routed block passed at both corners::

    PASS  slow   2088 figures, 0 faults
    PASS  fast   2088 figures, 0 faults

Without derates the largest error was 0.58 ps pessimistic and the largest
optimism 0.31 ps, and the outputs under the long-life derates lay within
2.71 ps. The LEF of the views has the same 547 pins, shapes and size as that
of release 1.1, and the pin order of the routed layout equals that of release
1.1 line for line. The aging derate costs 46.0 ps of setup at SS (+74.3 ps
aged against +120.3 ps fresh).

6. Not checked
==============

The power and timing of paths through the macros rest on their typical-only
views, so they are estimates, as in release 1.1. Whether the SLVT clock tree
ages or varies more than the uniform derates assume was not judged, since the
kit gives no data on it.
