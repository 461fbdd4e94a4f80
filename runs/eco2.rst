.. ==============================================================================
.. eco2.rst
.. Readback-status ECO on the routed database of release 2.0
.. ==============================================================================

======================================
Readback-status ECO on release 2.0
======================================

1. Change
=========

From release 2.1 ``READBACK_STATUS[2]`` (``uncorrectable``) tells the ring that
a readback's result rests on a level-1 or level-2 word that its check found
uncorrectable (BPE interface specification, section 6.5). ``eco/eco2_rtl.patch``
adds the bit to the readback result of levels 1 and 2 (the dropped read of
lane 1, since a level-1 or level-2 readback never folds into lane 0), a result
register in the control unit that loads with the readback result's enable on
the free-running clock, a bit of the status snapshot and of the ring's status
copy, and bit 2 of the register's read. The bit reads through ``done``, so a write of ``READBACK_CMD`` clears it.
``eco/eco2_bench.patch`` brings the testbench's scoreboard, the reference
model and its tests to the rule and adds the cases of the change.

The runs below were made at 4 threads for the stage on the routed database of
release 2.0 as the build rebuilds it (DEF checksum eb9efa327ba6), trials 1 to
13 from commit 545862d on, trials 14 to 27 from commit c850962 on and trial 28
from commit 3abc980. The release run of the change is in the run record of
release 2.1.

2. Gate change
==============

``scripts/eco_spares.py`` compared the 10,121 registers, clock-gate enables,
macro inputs and output ports of the routed netlist of release 2.0 with those
of the netlist synthesized from the patched RTL. Three registers are new and
one changes its input, as given in the following table.

=================================== ============================================ ======================================
Register                            Function                                     Spare cells
=================================== ============================================ ======================================
``u_ctrl.readback_uncorrectable``   Result bit, cleared by the main reset and    ``spare_c10_sdfh_0`` on
                                    a write of ``READBACK_CMD``                  ``clknet_leaf_124_clk``, 5 gates
``u_ctrl.sts_data[267]``            Bit of the status snapshot: the result bit   ``spare_c11_sdfh_0`` on a leaf of the
                                    and ``done``                                 status gate, a NOR2
``u_ring.status[267]``              Bit of the ring's status copy                ``spare_c23_sdfh_0`` on a leaf of the
                                                                                 status-copy gate, an inverter
``u_ring.ring_out_data[2]``         Input kept, and bit 2 of a read of           5 gates
                                    ``READBACK_STATUS`` added to it
=================================== ============================================ ======================================

The input of ``ring_out_data[2]`` is its release input S with the new case
added, S | (L & H), where L is the status copy's bit and H is a product of two
ring-domain nets of release 2.0 (``_22142_`` and the inverse of ``_22854_``,
the read of register 0x016). The script found H on patterns justified through
the new register's path and proved it with the ABC tool's equivalence check,
after three products that failed the proof. The first edit list took a merge
term of the ``clk`` domain for H, which random patterns could not tell apart
because they never met the read decode (design review, V21).

The edit list ``eco/eco2_edits.tcl`` uses 31 spare cells in 10 clusters, and
88 connections change the pins of 61 nets. Of the cells, 16 are the
flip-flops and gates of the table above and 15 buffer new wires or weak
drivers: spare buffers, and OA21x2 cells with joined inputs for loads within
their cluster. Level 2's valid is taken from ``net39300``, the output of the
BUFx6f that buffers ``u_level2.readback_q`` in release 2.0, in place of the
register's own output of drive 1 (section 3). The clusters used are given in
the following table. Clusters 21 and 22 stand
next to the level pipelines' readback registers, clusters 10, 11 and 23 next
to the control unit and the ring's status copy, and the other clusters take
single cells along the ring's wires.

======= ========================================================================
Cluster Spare cells used
======= ========================================================================
10      ``ao21_0``, ``buf_0``, ``buf_1``, ``nor2_0``, ``nor2_1``, ``sdfh_0``
11      ``buf_1``, ``inv_1``, ``nor2_1``, ``sdfh_0``
21      ``buf_0``, ``buf_1``, ``nor2_1``, ``oa21_0``
22      ``buf_0``, ``buf_1``, ``nor2_0``, ``nor2_1``, ``oa21_0``
23      ``buf_0``, ``buf_1``, ``inv_1``, ``nand2_1``, ``sdfh_0``
24      ``buf_0``, ``buf_1``, ``nor2_1``
25      ``buf_1``
26      ``nor2_1``
27      ``inv_1``
28      ``buf_1``
======= ========================================================================

No kind had to come from a farther cluster than its nearest free one. Each
spare flip-flop joins the clock leaf whose slew, release 2.0's plus 1.5 ps for
each micron to the spare, the script estimates within 38 ps
(``clknet_leaf_124_clk`` at 34.3 ps, ``clknet_leaf_3__07903_`` at 35.1 ps and
``clknet_leaf_3__07902_`` at 32.9 ps), and is spliced into chain 1, 1 and 8
ahead of a flip-flop on its own leaf. The chain file of the change lists it
there.

3. Trials of the stage
======================

Each trial was judged by the stage's own checks and timing report and by
sign-off's checks on its output. The trials are given in the following table
(slews at SS, sign-off's where it ran, else the stage's report).

===== ========================================================= ====== ===== ================ ==========================================
Trial Gate change and stage                                     Spares Nets  Worst data slew  Result
===== ========================================================= ====== ===== ================ ==========================================
1     First list, with a level-2 fold flip-flop                 19     51    not routed       review: V21 to V23
2     After review, every changed net routed again               14     41    191 ps (stage)   clock leaf 52 ps, spare gates in 9 clusters
3     Flip-flops among their clock leaf's sinks, x2 cells,      24     53    155 ps (stage)   a repeater took no load
      repeaters every 18 um
4     Repeater fixed                                            24     53    104 ps (stage)   tapped nets rerouted whole
5     Nets that only gain pins keep their wires (trial 4's      24     53    94.9 ps          frozen, LVS and routing pass
      list)
6     Products proved, x1 cells drive within their cluster      26     54    113 ps           equivalence and clocks pass
7     Weak taps priced, buffers at weak drivers                 26     55    n/a              stage stopped: the router moved old wires
                                                                                              of a grown net
8     As 7, such a net routed whole                             26     55    107 ps           grown nets routed whole ran long
9     Buffered copies of registers count as registered          25     55    88.2 ps          17 pins over
10    Repair round 1, old wires of grown nets kept              31     61    127 ps           9 pins over: an x1 inverter of a pair
                                                                                              drove the loads
11    Repair round 2, the pair's x2 cell drives the loads       34     64    80.3 ps          8 pins over
12    Repair round 3                                            38     68    76.4 ps          8 pins over, kept
13    After the release run: taps on held-layer nets allowed    24     54    94.8 ps (stage)  branches took V5 to M7, stage check failed
      as grown nets, no repair rounds
14    OA21x2 as in-cluster buffer, x2 cell of a pair on the     26     54    80.4 ps          result flip-flop 22 um from its cone, leaf
      loads, held-layer taps with their upper wires left out                 (8 pins)         45.8 ps by the clock report
      of the scratch route, result flip-flop off leaf 0
15    As 14 with the result flip-flop back on leaf 0            27     55    80.2 ps (stage)  leaf 0 43.4 ps with an 11.6 um branch
17    Three routing passes, clock leaves first                  27     57    not signed off   held-layer tap: old V4 via beside the
                                                                                              router's broke cut spacing; taking the
                                                                                              router's wiring left its M6 wire floating
18    Held-layer taps withdrawn, the router's wiring of grown   28     58    76.0 ps          leaf 0 40.5 ps with an 8.8 um branch, ring
      nets taken                                                             (5 pins)         leaf 28.6 ps
19    Result bit on the free-running clock, flip-flops on the   35     67    111 ps (stage)   flip-flops 30 um from their cones, every
      nearest leaf                                                                            clock pin at most 37.4 ps
20    Leaves chosen from release 2.0's clock slews              30     60    137 ps (stage)   weak outputs handed to far buffers, hold
                                                                                              -5.8 ps
21    Weak drivers hand over within their cluster               31     61    84.1 ps (stage)  tap of an x1 inverter; hold -6.7 ps on a
                                                                                              scan link across two leaves
22    Weak taps cost more than an inverter, scan splice ahead   33     63    73.8 ps          slack, hold and clock slew pass, kept
      of a flip-flop on the spare's own leaf                                 (3 pins)
23    Level-1 and level-2 results taken by ``readback_level``   39     73    91.3 ps (stage)  no repair lines yet
24    Level 2 alone by ``readback_level``                       36     71    97.6 ps (stage)  spare outputs handed to far buffers
25    As 24, weak wires first, one repair line more             38     72    112 ps           inverting pair of two x1 cells
26    As 22, weak wires first                                   33     63    71.5 ps          level-2 readback net again
                                                                             (4 pins)
27    As 25, pairs need an x2 cell                              38     72    82.1 ps (stage)  a strong inverter's tap left without a
                                                                                              buffer, not signed off
28    As 22, level 2's valid from the BUFx6f copy, routed as a  31     61    69.8 ps          every check passes, kept
      branch from its driver's pin
===== ========================================================= ====== ===== ================ ==========================================

The spare cells are RVT and of drive 1 or 2, and clusters stand 17.3 um apart,
so every new wire between clusters needs an x2 driver, and a tap on a
register's output that lies away from the clusters loads a flip-flop of drive 1
or 2 with a long branch. Trials 2 to 4 showed that a changed net routed again
with every other net held detours (clock leaf ``clknet_leaf_0__07907_`` went
from 46 segments on M1 to M4 to 122 up to M5), so from trial 5 a net that only
gains pins keeps its wires and gets a branch. The repair rounds of trials 10
to 12 (``eco/eco2_repair.txt``, written by ``scripts/eco_slow_drivers.py``
from each trial's slew report) give a too-weak driver a spare buffer, or two
inverting cells, for its new loads. Release 2.1 was first recorded on trial 12,
with 8 pins over the data slew limit and one clock leaf at 41.7 ps.

Trials 14 to 27 followed. The clock report, run on release 2.0, gave the
result gate's three leaves 30.2, 34.6 and 33.0 ps, and each micron of branch
added 0.7 to 1.5 ps. A branch from the nearest spare flip-flop to any of them
ran 8.8 um or more between the held wires, even when the clock leaves were
routed in a pass of their own (trial 18, 40.5 ps). From trial 19 the result bit
therefore loads on the free-running clock with the gate's enable (design
specification, section 10.4), which left the script a choice among 570
leaves. Trials 17 and 18 showed that an old wire written back beside one that
the router moved can break the rules (a V4 cut 48 nm from the router's), so the
router's wiring of a grown net is now taken as it stands, and taps on nets
with wires from V5 up were withdrawn: with their upper wires left out of the
scratch route, the router joined their lower pieces again on M4 and M5 (25 um
of new wire on ``net39300``), and taking its wiring left the upper wire
floating. Trials 20 and 21 exposed two faults of the script, since fixed: a
filter that kept repeaters of strong drivers away from their own cluster also
sent the flip-flops' outputs to buffers 15 um off, and a spare spliced into a
chain after a flip-flop on an earlier clock leaf missed hold at FF by 6.7 ps.

In trial 22 the only pins left over the limit are those of ``_06330_``, the
output of ``u_level2.readback_q`` (SDFHx1). Its one load of release 2.0 is a
BUFx6f beside it, whose output runs on M6, and the nearest spare cell lies
8.3 um from its pin, so no buffer can take the branch closer. Trials 23 to 27
tried taking level 2's result by ``readback_level`` instead of its valid, which
a second review found to give the same bit in every reachable state, and which
needs no tap on ``_06330_``. Its cone takes 5 more cells and moved the
flip-flops among the clusters, and its fourth trial still left a strong
inverter's tap 17 um long without a buffer. Three of the hand-made mutants of
that form also survived the bench.

Trial 28 keeps the form of trial 22 and takes level 2's valid from
``net39300``, the BUFx6f's output, whose one wire on M6 had barred it as a tap.
The stage now routes the new pins of such a net as a branch from its driver's
pin. The scratch route holds the net's driver and new pins alone, and its old
wiring and other pins stand as special wiring of a twin net,
``net39300__held``, so the router keeps a different net's spacing from every
old wire and cannot move one. The splice writes the old wiring back whole,
followed by the branch. The router left two markers, both on the old V1 via
that stands on the BUFx6f's output pin: a short between the pin and the twin,
and the via's M1 enclosure under the minimum area, since the twin owns it
without the pin. In the spliced layout both are one net, and the layout's own
DRC found no violation. The stage check therefore sets apart shorts and
minimum-area faults on M1 whose only sources are a branch net and its twin.
Given a report with a cut spacing or an M2 short between the two, a short
between the twin and another net, or a marker that names no source, it failed.
The stage's held-layer test case without its last edit (``tests/cases``), in
which ``net43969`` gains a pin beside its M6 wire, routed the same way with
every check passing and the same two markers on its driver's pin.
The branch runs 9.5 um on M2 to M5 from the BUFx6f to ``spare_c21_nor2_1``.
The buffer that trial 22 hung on ``_06330_`` is no longer needed, and the
level-1 dropped read takes an OA21x2 in place of an inverting pair, so the list
uses two spare cells fewer. The nets routed in full took other tracks, and the
worst data slew is now on ``eco2_net_26``, the status copy's output buffer
driving 31 um to cluster 24 and the scan input of ``u_ring.status[213]``, at
69.8 ps against 70 ps. Trial 28 was kept.

4. Result of trial 28
=====================

The release run of commit 789ac3e rebuilt trial 28's ECO database byte for
byte (DEF checksum a78bd79e1877). The stage's own checks passed 10 of 10: 61
changed nets (45 routed in full, 16 grown, 31 of them new), every other of the
45,195 nets and every component and DEF section equal to release 2.0's, the 16
grown nets keeping 660 of their 669 wires and vias of release 2.0, all 3 from
V5 up among them, and gaining 290, no violation left by the router in its
three passes but the 2 markers of ``net39300`` and its twin, none in the whole
layout, and the new wires and vias on V1 to V4 and M2 to M5 only.
``scripts/mask_diff.py`` found the masks of V1, M2, V2, M3, V3, M4, V4 and M5
changed, and V0, M1 and every layer from V5 up unchanged. Given the GDS of
releases 2.0 and 1.1, the same script had reported the held layers V5, V6, M6
and M7 changed and failed.

The sign-off command on the ECO layout ended as follows in the release run::

    SIGNOFF PASS bpe_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst slack of both modes at each corner, the goals and the project's
scripts on both layouts are given in the run record of release 2.1. Setup
slack at SS is +81.0 ps and hold slack at FF +9.5 ps, as in release 2.0, and
61 nets were rerouted against at most 61. The worst data slew at SS is
69.8 ps on ``spare_c24_buf_0/A``::

    slew/func/SS 0 pins over; worst spare_c24_buf_0/A 0.0698 ns (at most 0.07)

The project's scripts passed on the ECO layout: scan shift 9 of 9 chains
(chains 1 and 8 one flip-flop longer), reset check 6 of 6 on the patched RTL
and the ECO netlist, derates 26 of 26, SLVT 3.3%, spare cells 5 of 5 (545
unused, 31 in use) and the clock report 14 of 14, whose worst clock-network
slew is release 2.0's, 37.4 ps on the ring's status copy.

The release run of commit db665e6, on trial 22's list, had ended SIGNOFF OPEN
on the 3 pins of ``_06330_`` at 73.8 ps, with every other check passing.

5. Testbench and model
======================

The patched testbench passed 16 of 16 items of the bench check on the patched
RTL in 12 runs, and the model's tests passed. Sign-off's coverage check gave
776 of 776 lines and 238 of 239 branches (the branch left is the counter
saturation of ``bpe_ctrl.sv`` line 54), and the mutant check 27 of 30 caught
with one proved equivalent and 20 of 20 control mutants, with the three
survivors of release 2.0. On the RTL of release 2.0 the patched bench failed
``ecc`` (``readback of level 1 node 160 gave backlog 2803 bitmap 0a
uncorrectable 0``) and ``reset_main``, as it must. Twelve mutants of the new
logic made by hand were run on a scratch copy of an earlier patch, whose
replacing command cleared the result register itself: ten were caught, and the
two left were unobservable there (a level-2 fold term forced to 0, which cannot
fire, and a sticky result bit). They were not run again on the final patch.

The bench covers the cases of the change: clean, corrected and uncorrectable
words at levels 1 and 2, a readback 1 to 3 groups behind an event on its
uncorrectable node (forwarded, bit clear) and one group ahead of it (bit set,
the event fails active), a readback whose own write takes an armed injection,
a replacing command in both directions, levels 3 to 5 and an invalid level,
twelve main resets in mid-readback with a readback written on both sides of
the reset's end, folded readbacks at levels 3 to 5 on updates that failed
active (bit zero), and a check that a level-1 or level-2 readback never folds
in. It also closes the three gaps of release 1.1: a corrected error found by a
scrub reaches the log, a lane-1 readback and a lane-0 event find errors in one
cycle at both levels with a check from the outputs that the two met, and
``ecc``'s error positions are set one at a time, so that the simulator and the
four-state simulator plant the same errors (96 and 92 corrected, 143 and 100
uncorrectable).

5.1 Hand-made mutants of the final patch
----------------------------------------

``scripts/eco2_hand_mutants.py`` makes 18 mutants of the new logic of the
final ``eco/eco2_rtl.patch``, each as text substitutions on a copy of the RTL
that ``make eco-source`` patched. For each one it runs ``reset_ring``,
``ecc_log``, ``reset_main`` and ``ecc`` of the patched bench in the four-state
simulator, in that order, until a run fails, once the unchanged copy has
passed all four. The script fails when a mutant survives that it does not list
as unobservable with its reason, and it did so with an added mutant that only
writes a comment (``--no-op``, exit 1). The mutants were not run in the
simulator of sign-off's bench check. After the result bit moved to the
free-running clock (trial 19), the two mutants of its clear were rewritten for
the new load, and the script ran again on the final patch with the outcome of
the following table: 16 of 18 caught and the same two unobservable.

On the bench of section 5, 14 of the 18 were caught. Besides the two
unobservable ones, two survived: the level bits taken into the result outside
its valid check, and a ring reset that clears the status copy's bit. Two cases
were added to ``eco/eco2_bench.patch`` for these and for the two meetings that
section 7 listed as untested:

- ``ecc_log`` runs six readbacks, each after a main reset. The scrub, enabled
  at interval 2, stays due on level-1 node 0 while saturated bank-disjoint
  traffic on ports 2 and 3 gives lane 1 no slot. The traffic stops 3 ring
  cycles after the readback's write, so the readback takes the first free
  slot and the scrub follows 2 and 4 cycles later with level-1 nodes 0 and 1.
  Readbacks of level-1 node 0 and of a level-2 node find a corrected and an
  uncorrectable word, and the result, the bit, and the counters and logs of
  both levels with the scrub's errors are checked exactly. A level-3 and a
  level-5 readback take their result in the cycle in which the scrub's
  uncorrectable read of node 0 or 1 is dropped, and must read zero. Like the
  readbacks of section 7 that must take one slot, the case relies on the
  command crossing of about five ``clk`` cycles.
- ``reset_ring`` reads back an uncorrectable level-1 and level-2 word and then
  applies three ring resets of 1 to 3 cycles. ``READBACK_STATUS`` must read 5
  at the first edge after each, from the status copy, and again after a
  refresh. A second level-1 readback of the word, kept pending by splits on
  its bank, must read 2 in every ring cycle that shows it pending (6 of 16
  reads), and 5 once done. At level 2 a write of a bad level must read 1.

The results on the final bench are given in the following table, with the
first failing run and its first line.

============================= ============================== ============================================================
Mutant                        Change                         Caught by
============================= ============================== ============================================================
``bit_forced_0``              Status bit stuck at 0          ``reset_ring``: readback of level 1 node 529 gave backlog
                                                             132149 bitmap 44 uncorrectable 0
``bit_forced_1``              Status bit stuck at 1          ``reset_ring``: READBACK_STATUS shows uncorrectable while
                                                             pending
``done_gate_removed``         ``& readback_done`` removed    ``reset_ring``: READBACK_STATUS reads 00000006 while a
                                                             readback written after ring resets is pending
``levels_or_to_and``          OR across the levels made AND  ``reset_ring``: as ``bit_forced_0``
``levels_1_2_swapped``        Level-1 and level-2 bits       ``reset_ring``: as ``bit_forced_0``
                              swapped
``or_outside_valid``          Level bits ORed outside the    ``ecc_log``: readback that met a due scrub: readback status
                              valid check                    101 backlog 5993 bitmap 01, expected the level-3 node 0
                                                             state
``command_clear_removed``     Register not cleared by a      ``ecc``: READBACK_STATUS after a replaced readback reads
                              write of ``READBACK_CMD``      00000005, expected 00000001
``reset_clear_removed``       Register not cleared by the    Unobservable: the reset also clears ``done``, which sets
                              main reset                     again only at an edge that loads the register
``level1_dropped``            Level-1 bit stuck at 0         ``reset_ring``: as ``bit_forced_0``
``level1_lane_0``             Level-1 bit from lane 0        ``reset_ring``: as ``bit_forced_0``
``level1_forwarding_ignored`` Level-1 bit from the check     ``ecc``: readback of level 1 node 1857 gave backlog 2445
                              alone, forwarding ignored      bitmap ff uncorrectable 1
``level2_dropped``            Level-2 bit stuck at 0         ``reset_ring``: readback of level 2 node 44 gave backlog
                                                             3120 bitmap 44 uncorrectable 0
``level2_forwarding_ignored`` Level-2 bit from the check     ``ecc``: readback of level 2 node 44 gave backlog 1751
                              alone, forwarding ignored      bitmap ff uncorrectable 1
``level2_fold_select``        Level-2 bit from the lane that Unobservable: a level-2 pseudo-update issues only beside a
                              the fold select names          lane 0 on another level-2 bank, so the select is 0 whenever
                                                             the result is valid
``level2_fold_inverted``      Level-2 bit from the other     ``reset_ring``: as ``level2_dropped``
                              lane
``file_levels_set``           Levels 3 to 5 give 1           ``reset_ring``: readback of level 5 node 2 gave backlog
                                                             67779 bitmap 0f uncorrectable 1
``ring_read_bit_3``           Ring reads the bit as bit 3    ``reset_ring``: READBACK_STATUS 00000009 after the readback
                                                             of level 1 node 529
``ring_reset_clears_copy``    Ring reset clears the copy's   ``reset_ring``: READBACK_STATUS reads 00000001 at the first
                              bit                            edge after a ring reset of 1 cycles, expected 5
============================= ============================== ============================================================

On the RTL of release 2.0 the new cases fail, ``ecc_log`` at the
uncorrectable level-1 readback (``readback that met a due scrub: readback
status 001 backlog 20102 bitmap 10, expected the level-1 node 0 state``), after
the corrected one has passed, and ``reset_ring`` at its first readback
(``readback of level 1 node 529 gave backlog 132149 bitmap 44 uncorrectable
0``). With both cases, ``make signoff-ci-eco`` passed lock, design, bench (16
of 16, the twelve runs in 9.2 s of CPU time), coverage (776 of 776
lines, 238 of 239 branches) and mutants (27 of 30 caught, 20 of 20 control
mutants, the three survivors of release 2.0), and ended::

    SIGNOFF PARTIAL bpe_eco2 (not signed off): 5 passed; not run: gatesim, size, ...

6. Review
=========

The change was reviewed before the stage ran (design review, section 6, V21 to
V23). The review found the first edit list's ring input wrong, a replacing
command that did not clear the bit, and an unreachable fold term, and each is
fixed and covered. The result bit's move to the free-running clock and the
edit list of trial 20 were reviewed again, and a third review read the form of
trials 23 to 27 (design review, section 6.1, V24 to V27). Neither found an
error. A fourth review read the final edit list, of trial 28, as a whole with
the stage's branch routing (design review, section 6.2, V28 to V32). It found
no error in the gate change, and its findings on the stage's checks are
fixed or listed in section 7.

7. Unchecked or weak
====================

- The worst data slew of the ECO layout at SS is 69.8 ps against 70 ps, on
  ``eco2_net_26`` (section 3). The stage rebuilds the layout exactly, so the
  margin holds for this edit list, but any other change to the routed nets
  can take it over the limit.
- A net with wires from V5 up takes its new pins as a branch from its
  driver's pin, never from a point along its wires, so a tap far from the
  driver gets a long branch. The stage check sets apart the router's shorts
  and minimum-area faults on M1 between such a net and its twin, so only the
  spliced layout's DRC and sign-off's DRC judge those shapes.
- The stage's whole-layout check counts rule markers, not opens, so a branch
  that stopped short of its pin would pass the stage and fail sign-off's LVS
  and routing checks (design review, V30).
- The spare flip-flops' clock slews were estimated at 33 to 35 ps; the clock
  report's figure of the release run is in section 4. The estimate takes 1.5 ps
  a micron to the leaf's nearest cell, the worst of the trials, and is not a
  proof.
- Whether a replaced readback's result was in flight when the new command
  arrived is not observable. The meeting of a readback with a scrub and a ring
  reset that keeps the bit are tested by the ECO's bench (section 5.1).
- Readbacks that must take one slot rely on a command crossing of about five
  ``clk`` cycles, measured, against the stated bound of 8 ``ring_clk`` cycles.
  If it changes, those checks fail and do not pass silently.
- The generator's kept-input products are proved by the ABC tool; cones it
  maps otherwise rest on simulation, and sign-off's equivalence check is the
  proof of the result.
- A grown net takes the router's wiring, which may move a few of its old
  wires below M6. The stage's check holds only its wires from V5 up, and the
  layout DRC, sign-off's DRC, LVS and routing checks judge the rest.
