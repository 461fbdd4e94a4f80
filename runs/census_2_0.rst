.. ==============================================================================
.. census_2_0.rst
.. Cell census of the release 2.0 layout
.. ==============================================================================

=============================
Cell census of release 2.0
=============================

1. Run
======

``make census`` ran in the whole run of release 2.0 (commit b6c7765, run
record of release 2.0) on the routed DEF, with the stage DEFs of the same
build and the per-cell workload power of that run's sign-off power check.
Every one of the 43,119 placed standard cells fell in one class. The first
release attempt, commit e7f0db9 (trial T29), is given beside it, because its
census set the last changes of the flow.

2. Classes
==========

The classes are given in the following table beside those of release 1.1
(census run record of release 1.1). Power is that of the workload run at the
typical corner.

===================================== ========== ========== ========== ========== ========== ==========
Class                                 Cells,     Cells,     Cells,     Power,     Power,     Power,
                                      1.1        e7f0db9    2.0        1.1 (mW)   e7f0db9    2.0
===================================== ========== ========== ========== ========== ========== ==========
Synthesized logic, as mapped          10,435     9,637      11,230     0.607      0.623      0.661
Synthesized logic, resized            5,480      7,563      5,661      0.457      0.713      0.663
Flip-flops                            6,378      6,378      6,378      3.186      3.448      3.232
Clock gates                           194        194        194        0.409      0.399      0.305
Tie cells                             1,769      588        588        0.000      0.000      0.000
Port buffers                          417        403        403        0.084      0.096      0.099
Scan-enable buffer tree               584        584        584        0.003      0.004      0.003
Clock-tree cells                      938        825        754        2.741      2.602      2.251
Hold buffers                          2,174      2,368      1,258      0.240      0.290      0.217
Repair buffers and inverters          22,324     14,290     14,310     3.005      3.239      3.267
Repair gate remaps                    1,418      210        1,135      0.138      0.027      0.150
ECO cells                             100        0          0          0.008      0.000      0.000
Spare cells and their ties            0          624        624        0.000      0.000      0.000
Standard cells                        52,211     43,664     43,119     10.879     11.441     10.849
Clock network (gates and tree)        1,132      1,019      948        3.151      3.001      2.557
===================================== ========== ========== ========== ========== ========== ==========

Placed less synthesized, the flow added 17,647 cells, 35.5% fewer than the
27,363 of release 1.1. The repair buffers are dated by the stage that added
them: 2,361 inverters kept from the placer's trees for inverted loads or at
ports, 10,476 in the placement's resize step, 63 in the repair after
legalisation, 1,336 on global routes and 74 in the routed ECO. The tree stage
added none. By the nearest named cell they stand in level 3 (3,678), level 1
(3,638) and level 2 (2,232). Their driven nets are under 10 um for 4,465 of
them, 10 to 30 um for 6,089 and 30 to 100 um for 3,756. The 588 tie cells are
48 spare ties and 540 macro ties.

3. Where the power went
=======================

The standard cells draw 10.849 mW, 0.030 mW less than in release 1.1 and
0.592 mW less than at e7f0db9. Against e7f0db9, the flip-flops draw 0.216 mW
less, since no repair now puts them on drives 3 and 4, the resized logic
0.050 mW less, and the clock network 0.444 mW less, with 71 fewer tree cells
from SLVT buffers on larger leaf clusters and 1,110 fewer hold buffers. The
repair buffers stay at 3.27 mW, and the flip-flops' clock pins and the long
bus nets carry most of the standard-cell power, which the cell count does not
move. The aim of 10.335 mW stays open (recovery run record, section 5).
