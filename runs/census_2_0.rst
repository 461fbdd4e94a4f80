.. ==============================================================================
.. census_2_0.rst
.. Cell census of the release 2.0 layout
.. ==============================================================================

=============================
Cell census of release 2.0
=============================

1. Run
======

``make census`` ran in the whole run of release 2.0 (commit ce14698, run
record of release 2.0) on the routed DEF, with the stage DEFs of the same
build and the per-cell workload power of that run's sign-off power check.
Every one of the 44,021 placed standard cells fell in one class, and every
aim of the census passed. The first record of release 2.0, commit b6c7765,
whose flow set no price on power and kept an SLVT tree, is given beside it.

2. Classes
==========

The classes are given in the following table beside those of release 1.1
(census run record of release 1.1). Power is that of the workload run at the
typical corner.

===================================== ========== ========== ========== ========== ========== ==========
Class                                 Cells,     Cells,     Cells,     Power,     Power,     Power,
                                      1.1        b6c7765    2.0        1.1 (mW)   b6c7765    2.0
===================================== ========== ========== ========== ========== ========== ==========
Synthesized logic, as mapped          10,435     11,230     11,190     0.607      0.661      0.648
Synthesized logic, resized            5,480      5,661      5,672      0.457      0.663      0.611
Flip-flops                            6,378      6,378      6,378      3.186      3.232      3.169
Clock gates                           194        194        194        0.409      0.305      0.343
Tie cells                             1,769      588        574        0.000      0.000      0.000
Port buffers                          417        403        404        0.084      0.099      0.092
Scan-enable buffer tree               584        584        584        0.003      0.003      0.004
Clock-tree cells                      938        754        678        2.741      2.251      2.011
Hold buffers                          2,174      1,258      1,249      0.240      0.217      0.220
Repair buffers and inverters          22,324     14,310     15,287     3.005      3.267      3.092
Repair gate remaps                    1,418      1,135      1,187      0.138      0.150      0.130
ECO cells                             100        0          0          0.008      0.000      0.000
Spare cells and their ties            0          624        624        0.000      0.000      0.000
Standard cells                        52,211     43,119     44,021     10.879     10.849     10.319
Clock network (gates and tree)        1,132      948        872        3.151      2.557      2.354
===================================== ========== ========== ========== ========== ========== ==========

Placed less synthesized, the flow added 18,549 cells, 32.2% fewer than the
27,363 of release 1.1 and within the aim of 19,154. The repair buffers are
dated by the stage that added them: 2,372 inverters kept from the placer's
trees for inverted loads or at ports, 10,692 in the placement's resize step,
77 in the repair after legalisation, 2,024 on global routes and 122 in the
routed ECO. By the nearest named cell they stand in level 3 (4,307), level 1
(3,688) and level 2 (2,190). Their driven nets are under 10 um for 4,856 of
them, 10 to 30 um for 6,933 and 30 to 100 um for 3,498. The 574 tie cells are
48 spare ties and 526 macro ties.

3. Where the power went
=======================

The standard cells draw 10.319 mW, 5.1% less than the 10.879 mW of release
1.1 and within the aim of 10.335 mW. Against b6c7765 the clock-tree cells draw
0.240 mW less, since every tree buffer is now LVT, the repair buffers 0.175 mW
less and the resized logic 0.052 mW less, since placement and the tree stage
price the workload's power, and the flip-flops 0.063 mW less. The clock gates
draw 0.038 mW more, and the repair buffers are 977 more, most of them on
global routes. The flip-flops' clock pins, the tree and the repair buffers on
the long bus nets still carry most of the standard-cell power (recovery run
record, section 3).
