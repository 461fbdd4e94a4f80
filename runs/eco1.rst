.. ==============================================================================
.. eco1.rst
.. Error-log ECO on the routed database of release 1.0
.. ==============================================================================

===============================
Error-log ECO on release 1.0
===============================

1. Change
=========

From release 1.1 an uncorrectable error stays in ``L1_LAST_ERROR`` and
``L2_LAST_ERROR`` until the main reset, and in one cycle an uncorrectable error
is logged ahead of a corrected one (BPE interface specification, section 6.2).
``eco/eco1_rtl.patch`` changes ``bpe_ctrl.sv`` only: a hold term from each
log's ``logged`` and ``uncorrectable`` bits, and a lane choice that takes lane 1
only when it reports an error and lane 0 reports no uncorrectable one that lane
1 lacks. ``eco/eco1_bench.patch`` brings the testbench's scoreboard, the Python
model and its tests to the same rule and adds the test ``ecc_log``.

The runs below were made in a work tree of the change at 8 threads, on the
routed database of release 1.0 as the build rebuilds it at commit 3dfc580. That
database gave the recorded figures of release 1.0 again (setup +117.9 ps, hold
+7.0 ps, mean insertion 320.7 ps, skew 28.3 ps). The release run of the change
is in the run record of release 1.1.

2. Gate change
==============

``scripts/eco_cones.py`` matched the 10,121 registers, clock-gate enables,
macro inputs and output ports of the routed netlist of release 1.0 with those of
the netlist synthesized from the patched RTL, and simulated both on 256 shared
random patterns. Exactly the 35 registers of the following table differ, and
the two ``logged`` registers, the counters and the clock-gate enables do not.

=================================== ====== =========================================
Registers                           Bits   Gates in the cone, release 1.0 / patched
=================================== ====== =========================================
``u_ctrl.l1_error_node``            11     an AO32 or AO22 lane multiplexer / AO222
                                           or AO332 with the hold term
``u_ctrl.l1_error_syndrome``        7      OAI22 or OA33 / OA332 and an inverter
``u_ctrl.l1_error_uncorrectable``   1      NOR2 of AO21 and AND2 / NOR2 of OA211
``u_ctrl.l2_error_node``            8      AO32 / AO222 or AO332
``u_ctrl.l2_error_syndrome``        7      OAI22 / OA332 or OA222 and an inverter
``u_ctrl.l2_error_uncorrectable``   1      NOR2 of AO21 and AND2 / AO32 and an inverter
=================================== ====== =========================================

``scripts/eco_patch.py`` wrote ``eco/eco1_edits.tcl`` from the same two
netlists and the routed DEF: 72 gates of the patched cones, 28 buffers that keep
new loads off distant register and x1 drivers, the 35 register inputs moved to
the new cones, and 120 cells removed: the 33 old multiplexers of the node and
syndrome bits, 7 gates of the old lane selects and uncorrectable bits, and 80
buffers and inverters that fed only them. 103 nets of release 1.0
were reused for the lane fields, the registers' own outputs and the reset, and
354 nets change pins. ``--config`` checks that ``[frozen] except`` of the
sign-off configuration names exactly the removed cells, and it was seen to fail
with one name left out (``1 missing and 0 extra``). After the stage the same
script found no endpoint that differs between the ECO netlist and the patched
netlist.

3. Trials of the stage
======================

Each trial was judged by sign-off's slack, electrical and frozen checks on its
own output. The trials are given in the following table.

===== ======================================================= ========= ========= ======== ======== ==========================================
Trial Stage                                                   Setup     Slew      Added    Nets     Result
                                                                                           rerouted
===== ======================================================= ========= ========= ======== ======== ==========================================
1     Cones copied, first reused net by name                  +31.9 ps  fail      72       804      a register output drove a long new wire
2     Reused net nearest the register, sizes by fanout        +117.4 ps 242 pins  72       714      an INVxp67 driver read 362 ps
3     A buffer for each start net with three new loads        n/a       n/a       76       n/a      stopped by a padding miss at legalisation
4     Buffers at weak drivers; report read back its SPEF      n/a       n/a       100      n/a      168 ps on the stage's own extraction
6     Repair on the placement estimate, one routed round      +117.0 ps pass      179      1,070    79 repair cells
7     Routed first, two repair rounds, margin 5%              +117.1 ps 4 pins    180      1,301    every other check passed
8     Routed first, four rounds, margin 12%                   +117.0 ps pass      194      1,379    five detailed routes
9     Repair on the global routes, one detailed route         +115.1 ps 1 pin     184      1,212    a macro data net moved aside read 76.3 ps
10    As 9, and a routed pass buffering any net that misses   +114.9 ps pass      186      1,271    kept
===== ======================================================= ========= ========= ======== ======== ==========================================

Trial 5 was stopped, and trial 3 stopped itself when the placement check after
legalisation found a new cell inside a clock cell's padding. In trial 1 the edit list hung new loads on the output of
``u_level2.ecc_uncorrectable_q[0]``, an SDFHx1, which then drove 20 fF at
316 ps of slew and took setup to +31.9 ps. Trials 2 to 4 chose reused nets by
distance and drive and added buffers, but the lane fields come from registers up
to 100 um away, whose old buffer chains the change removes, so slew could only
be closed by repair on the changed nets. Trial 4 also showed that the stage's
report timed without wires until the extraction was written and read back as a
SPEF. Trial 9's last miss was ``net35193`` (``rebuffer35203`` to a level-2
macro's ``wdata_in[14]``), which the change did not touch but the detailed
router moved to make way: 76.3 ps at sign-off against 70 ps. The kept stage
therefore ends each routed round with a repair of every net that misses, with
the cells of release 1.0 held. Release 1.0 met every limit on this extraction,
which reads about 9% under sign-off's, so a net that misses there has been moved
by the change.

4. Result of trial 10
=====================

The worst slack of both modes at each corner, before and after the change, is
given in the following table (sign-off's slack check, ps).

================ ============= ============= ============= =============
Mode, corner     Setup 1.0     Setup ECO     Hold 1.0      Hold ECO
================ ============= ============= ============= =============
func, SS         +117.9        +114.9        +20.3         +20.3
func, TT         +343.3        +343.5        +11.9         +11.9
func, FF         +410.2        +410.5        +7.0          +7.0
shift, SS        +603.0        +602.8        +20.3         +20.3
shift, TT        +803.7        +803.6        +11.9         +11.9
shift, FF        +914.9        +914.8        +7.0          +7.0
================ ============= ============= ============= =============

Cells added 186 (100 of the edit list and 86 repair buffers), removed 120,
moved 0 and resized 0. 1,271 nets were rerouted: 354 change pins by the edit
list, about 170 more by the repair buffers, and the rest were moved aside by
the detailed router, ten clock nets among them. The clock report still found no
trunk wire below M5 beyond pin access, mean insertion stayed at 320.7 ps and
skew at 28.4 ps, and the scan shift (9 of 9 chains), SLVT (3.1%), derate (26
of 26) and four-state reset (6 of 6, patched RTL and ECO netlist) checks
passed on the ECO database. The whole sign-off of trial 7, whose
stage differed only in the repair rounds, passed every check but electrical,
goals and record, equivalence and the RTL comparison among them.

The budgets of the ECO's sign-off configuration come from these figures:
``cells_removed`` at most 120, the cells of the edit list; ``cells_moved`` at
most 0; ``cells_added`` at most 220, the 100 cells of the edit list and up to
120 repair cells, where the trials took 79 to 94; ``nets_rerouted`` at most
1,600, the 354 nets of the edit list, about 170 of the repair and the
neighbours that the router moves, about one more for each of these (1,070 to
1,379 in the trials).

5. Testbench and model
======================

The patched testbench passed 12 of 12 runs in Verilator and in the four-state
simulator, and the model's 92 tests passed (72 before). The new test
``ecc_log`` plants errors through the injection registers and covers, at both
levels, every pair of lane errors in one cycle, an uncorrectable error followed
by corrected ones at the same and at the other level, two uncorrectable errors
in turn, an error found by a readback, and two main resets in mid-traffic after
which every error register reads 0 and the log takes a corrected error in the
first cycles. The design description allows 12 bench runs, so the second
random seed gave its place to ``ecc_log``. It still passed when run alone.

On the 1.0 RTL the patched bench failed ``ecc`` and ``ecc_log`` (``L1_LAST_ERROR
reads 80012241, expected c000080e``: a corrected error overwrote the held one).
The 1.0 cases that expected the old rule are all in test ``ecc``, which checks
the log against the scoreboard, so only the scoreboard changed. They are given
in the following table.

============================================== ============================ ==========================
Case in ``ecc``                                Release 1.0 expected         Release 1.1 expects
============================================== ============================ ==========================
Error cases after the first uncorrectable one  the latest error             the first uncorrectable
Check after the sweep and parity-pair loops    the last parity-pair error   the held error
Readback of a damaged level-2 word             that corrected error         the held error
Fail-active case, both levels                  that case's error            the held error
Dropped pseudo-update case, both levels        the readback's, then the     the held error
                                               event's error
Scrub section and the end of the run           the last scrub error         the held error
============================================== ============================ ==========================

Sign-off's bench, coverage and mutant checks passed on the patched copy: line
coverage 769 of 769, branch coverage 238 of 239 (the branch left out is that
of release 1.0), and mutants 27 of 30 killed with one proved equivalent, the
same three survivors as in release 1.0 and none in the error log. 26 mutants
made by hand in the changed logic were run as well. ``ecc_log`` killed 22, and
the four left cannot change an output: two drop the ``logged`` term of the hold,
which the ``uncorrectable`` bit never holds without, and two let lane 0's idle
uncorrectable flag count, which is only left behind by an uncorrectable read
that already holds the log.

6. Unchecked or weak
====================

- The router moves wires of nets that the change does not touch. The stage
  repairs any that then misses a limit, but their routes differ from release
  1.0, so the ECO's parasitics and timing views are its own.
- An error found by a readback or scrub on lane 1 in the same cycle as an event
  error on lane 0 is tested on the model only, because the bench cannot place
  the readback's slot. Errors found by a scrub are no longer seen in the log by
  any bench test, since ``ecc`` holds its first uncorrectable error by then.
- In Verilator the array literals of ``ecc``'s error cases evaluate only their
  first ``data_position()`` call, so eight of its cases plant other errors there
  than in the four-state simulator. This is as in release 1.0 and was not
  changed.
- Equal values of the cone simulation are no proof. Sign-off's equivalence and
  RTL checks are the proof of the result.
