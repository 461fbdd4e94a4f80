.. ==============================================================================
.. bench_mutants.rst
.. Testbench runs added against surviving mutants
.. ==============================================================================

================================
Testbench against mutant draws
================================

1. Run
======

The sign-off command's mutant check passed on the testbench of commit 6b743ec,
but six mutants of its default draw and three of the draw at seed 2 survived.
New cases were written from the BPE interface specification for the behaviour
that each survivor showed to be unchecked, and a twelfth run
(``+test=lanes``) was added. The command was then run with the bench, coverage
and mutant checks at the default draw and at seeds 1, 2 and 3, on the RTL of
commit 09eed28, which later commits leave unchanged. The design was not
changed.

2. Survivors and added cases
============================

The survivors of the two first draws and the case added for each are given in
the following table.

===== ==== ================================================ ===============================================
Draw  No.  Mutant                                           Case added
===== ==== ================================================ ===============================================
def.  99   ``u_ring.ring_rst`` stuck at 0                   Ring reset taken at the edge after a response,
                                                            with and without a write at that edge: output
                                                            valid and data cleared, the write dropped
def.  18   READBACK_CMD level check ``<= 5`` stuck at 1     Readback of levels 0, 6 and 7 after a nonzero
                                                            result: done, not pending, zero result
def.  4    level-1 view 2, lane-1 level bit 1 stuck at 0    Readback of every level, announcements and
                                                            scrub on lane 1 beside a lone event, followed
                                                            at distances 1 to 9 by events under the target
def.  22   level-4 view 7, lane-1 target stuck at 1         As for mutant 4
def.  90   level-2 view 5, joined compare stuck at 0        One group per cycle on one node: pairs meeting
                                                            at or below it, lone events, passing pairs
def.  20   status snapshot gate enable inverted             None (section 4)
2     98   ``u_ctrl.readback_discard`` stuck at 0           Readback waiting for a slot under saturated
                                                            traffic, replaced by one of a bad level
2     3    level-2 lane-0 decode, syndrome bit 6 inverted   Overall parity bit and each data bit flipped
                                                            together, at both levels and on both lanes
2     7    intake ``deq_meets`` level-4 constant            Dequeue-first and enqueue-first pairs under
                                                            backlog, for every level-1 and level-2 bank
                                                            clash and every meeting level
===== ==== ================================================ ===============================================

Two further checks came from the new survivors of later draws. INJECT_CTRL
and both mask registers are now read back (seed 1, status bit of
``INJECT_CTRL.level`` stuck at 1). The scrub run places its damaged level-1
word near the end of the level-1 walk and its level-2 word near the start of
the level-2 walk, and fails when level 2 is corrected first (default draw,
mutant 101, which the earlier ``ecc`` run had caught only by its timing).
Scrub intervals 0 and 1 are checked to give the pass length of interval 2.

Survivor 99 was a reset that cleared only the registers with a synchronous
reset term. The output data register sits behind a clock gate enabled by
``ring_in_valid`` or the reset, so the earlier run, whose resets followed an
idle flit, never saw a stale ``ring_out_data``. The monitor now also checks
that ``ring_out_data`` is zero after every edge at which ``ring_rst_n`` was
low. The mutant now fails at the power-up reset::

    BENCH FAIL ring_out_data ffffffffffff not cleared by the ring reset [test reset_ring, clk edge 23, ring edge 2, 28170]

3. Results
==========

The survivors at each draw are given in the following table. The default
draw was run on the final testbench. The draws at seeds 1, 2 and 3 were run
before the last checks of section 2 were added (the INJECT_CTRL read-back at
seed 2, the scrub order at all three), which only add checks to passing runs.

======== ================== ============================== ==================
Draw     Commit 6b743ec     New testbench                  Caught
======== ================== ============================== ==================
default  4, 18, 20, 22,     4, 20, 22, 90                  27 of 30, 19 of 20
         90, 99
seed 1   not run            0, 2, 110                      28 of 30, 19 of 20
seed 2   3, 7, 98           3, 7                           28 of 30, 20 of 20
seed 3   not run            0, 2, 5, 109                   27 of 30, 19 of 20
======== ================== ============================== ==================

Every run passed without a mutant, and coverage passed at every draw. Before,
the default draw caught 26 of 30 and 18 of 20. The run times of the twelve
runs on the final testbench (``make bench-verilator`` and ``make bench``) are
given in the following table.

============================ =============== =============
Run                          Verilator (s)   Simulator (s)
============================ =============== =============
``+test=workload``           0.2             1.8
``+test=banked``             0.1             0.8
``+test=ordering``           0.1             0.7
``+test=hazards``            0.2             0.7
``+test=pseudo``             0.6             1.7
``+test=ecc``                2.6             4.4
``+test=saturation``         0.4             1.4
``+test=reset_main``         0.1             0.4
``+test=reset_ring``         0.1             0.5
``+test=lanes``              1.0             3.2
``+test=random +seed=1``     0.4             1.5
``+test=random +seed=2``     0.4             1.8
All runs                     6.2             18.9
============================ =============== =============

The figures are unchanged: 1,714 and 2,000 events per 1,000 cycles and a
latency of 10 cycles.

4. Remaining survivors
======================

The survivors that remain after the cases of section 5 are listed in the
following table, each with the reason that no specified behaviour differs.
The default draw on the urgency ECO's patched copy, with its testbench
(the release run of release 2.2, commit f33f4f5), caught 27 of 30 and 20 of 20
control mutants and left the same three survivors, 4, 21 and 23. Mutant 21
changes only when the snapshot loads, which the status crossing relies on and
which no simulation without delays can see. It is therefore checked by a SAT
proof on the RTL that the gate is closed whenever the request or the
acknowledge is high. The proof fails on mutant 21 and on the whole enable
inverted (test case of the status-hold proof), and passes on the frozen RTL
and on the patched copy.

======== ==== ========================================== ===================================================
Draw     No.  Mutant                                     Reason
======== ==== ========================================== ===================================================
default  21   Acknowledge term of the status snapshot    The snapshot loads while the status request is
              gate's enable inverted (``!sts_req &       low and its synchronised acknowledge still high,
              sts_ack_sync``)                            and its last load comes one ``clk`` cycle ahead
                                                         of the design's. It holds while the request is
                                                         up, so every copy that the ring takes is whole,
                                                         and no read at the ports differs in simulation
                                                         without delays. The status-hold proof
                                                         (``scripts/check_status_hold.py``) fails on it,
                                                         and the mutant still survives the testbench.
default  4    Level-1 view of stage A, lane-1 level bit  A lane-1 pseudo-update of level 3 also starts a
              1 stuck at 0                               level-1 bank read. The return select and the
                                                         update use the views of their own stages, so the
                                                         data is never taken, and lane 0 keeps the bank
                                                         address when both lanes read one bank.
default  23   Level-4 view of its read stage, lane-1     Lane 1 counts as active at the read stage of a
              target stuck at 1                          file level when it should not, and its read
                                                         register loads a field. The update stage's own
                                                         view leaves lane 1 idle, so the field is never
                                                         used, and the next active lane-1 group reloads
                                                         the register first.
seed 3   2    Level-3 view of its read stage, join       As for mutant 23 of the default draw, for a lane
              test stuck at 0                            1 that has met lane 0.
seed 3   0    Write enable pin of level-2 bank 1 held    The bank's write clock gate still takes the real
              at 1                                       enable. With ``scan_en`` low, which functional
                                                         operation requires, the gate passes a write clock
                                                         edge only when the enable is high, so every write
                                                         is unchanged. With ``scan_en`` high every gate is
                                                         open and the SRAM contents are undefined in either
                                                         design until the SRAM clear of the next main
                                                         reset.
seed 3   5    Clock of ``ring_out_data`` kept running    The data follows the input while
                                                         ``ring_out_valid`` is low. The interface
                                                         specification gives the data of valid flits only,
                                                         and the zero data after a ring reset, which the
                                                         monitor checks, is kept.
======== ==== ========================================== ===================================================

Mutant 0 of seed 3 changes only a RAM's pin while its clock is idle. The
sign-off command sets such a mutant aside by rule, but left this one a
survivor, as it does when that analysis does not finish. Mutants 4, 23 and 2
change only a read or registers that no output uses, and were neither proved
nor set aside.

5. Draws on the frozen RTL
==========================

5.1 Run
-------

The mutant check was run at the default draw and at seeds 1, 2 and 3 on the
frozen RTL with the testbench of commit 5c4b764, then again with the new cases
below. Every survivor was set against the BPE interface specification, and
where some specified behaviour differs a case was added inside the twelve runs.
Each case was shown to fail on the sign-off command's mutant netlist with the
mutant switched on. The design was not changed.

5.2 Cases added
---------------

The survivors that the new cases catch, the behaviour that each changes and
the failure that the case gives are listed in the following table. Draws are
named by seed, and the default draw as def.

====== ====== ============================================= ================================================
Draw   No.    Behaviour changed and case added              Failure with the mutant on
====== ====== ============================================= ================================================
1, 3   2, 109 A second readback issues while the first is   ``level-1 readback 6 ring cycles behind a port
              in flight, and a level-1 result overtakes a   readback, 55 pairs: readback status 00``
              port result and is dropped as the replaced    (``pseudo``)
              one, so the register shows the port's state.
              A port readback is written, and in the
              earliest ring cycle after busy clears a
              level-1 readback replaces it. Pairs that keep
              lane 1 busy for 52 to 59 cycles move the port
              readback's slot over one ring cycle of
              offsets from the second command.
1      110    Every readback and announcement advances the  ``scrub of level-1 node 1, one interval after
              scrub walk and restarts its interval, so the  node 0: counter 020 reads 1, expected 2``
              walk skips a node. After the main reset, with (``ecc``)
              one flipped bit in level-1 nodes 0 and 1,
              scrub is enabled at an interval of 2,000
              cycles and a readback issues between the two
              scrubs. L1_CORRECTED must count node 1 one
              interval after node 0.
1      0      A port pseudo-update waits beside a dequeue   ``ready low with room in both buffers (enqueue
              of level-1 bank 0, whose bits its queue-id    0, dequeue 1)`` (``pseudo``)
              prefix shares, and later holds ready. A port
              readback is written beside 300 lone dequeues
              of that bank and must not hold ready.
2      7      A level-4 pseudo-update is no longer folded   ``level-4 lane 0: node 15 backlog 5339,
              into a lone dequeue of its node. A readback   expected node 15 backlog 5074`` (``pseudo``)
              at levels 3, 4 and 5 beside lone dequeues of
              its node, each after a pair that enqueues
              under the node, so that the state before a
              free slot is never one that a slot shows.
2      4      A single-bit error in one data bit of a       ``readback of level 2 node 219 gave backlog
              level-2 word read on lane 0 is not corrected. 17635 bitmap d1, none of 1 possible states``
              For a bitmap bit beside a set one the node    (``ecc``)
              stays active, so the bus does not show it.
              Each single-bit case on a bitmap bit, at both
              levels and on both lanes, ends with a
              readback of the node.
def.   90     At the check stage of level 2, lane 1 counts  ``L2_CORRECTED reads 00000084, expected
              as active in a group that met at level 2, and 0000005a`` (``ecc``)
              the error in the word that lane 1 read last
              is counted again. Each single-bit case at
              level 2 on lane 1 is followed by a pair that
              meets at level 2.
====== ====== ============================================= ================================================

The scrub case takes the walk to start at level-1 node 0 after a main reset.
The specification gives the walk order and counts complete walks in
``SCRUB_PASSES`` from zero, but does not say the start in words.

5.3 Results
-----------

The survivors before and after the new cases are given in the following
table. Every run passed without a mutant, and coverage passed at every draw
with lines 767 of 767 and branches 234 of 235 (``bpe_ctrl.sv`` line 54).

======== ============== ================== ============== ==================
Draw     Before         Caught before      After          Caught after
======== ============== ================== ============== ==================
default  4, 21, 23, 90  27 of 30, 19 of 20 4, 21, 23      27 of 30, 20 of 20
seed 1   0, 2, 110      28 of 30, 19 of 20 none           30 of 30, 20 of 20
seed 2   4, 7           28 of 30, 20 of 20 none           30 of 30, 20 of 20
seed 3   0, 2, 5, 109   27 of 30, 19 of 20 0, 2, 5        27 of 30, 20 of 20
======== ============== ================== ============== ==================

The run times of the final testbench are given in the following table. The
Verilator and simulator runs shared the machine with two sign-off runs. The
sign-off command's bench check took 6.4 to 7.4 s of simulation at the four
draws, against 6.4 to 6.6 s before.

============================ =============== =============
Run                          Verilator (s)   Simulator (s)
============================ =============== =============
``+test=workload``           0.2             3.0
``+test=banked``             0.1             1.1
``+test=ordering``           0.4             1.4
``+test=hazards``            0.3             1.5
``+test=pseudo``             0.9             4.4
``+test=ecc``                4.8             5.7
``+test=saturation``         0.7             2.1
``+test=reset_main``         0.1             0.7
``+test=reset_ring``         0.6             1.7
``+test=lanes``              1.1             4.5
``+test=random +seed=1``     0.4             2.6
``+test=random +seed=2``     0.5             3.8
All runs                     10.1            32.5
============================ =============== =============

The ``ecc`` run now ends at 174 us, and its watchdog was raised from 150,000
to 200,000 cycles. The figures are unchanged at 1,714 and 2,000 events per
1,000 cycles and a latency of 10 cycles. ``make bench-l3-32`` passed all
twelve runs.

5.4 Ready held after an issued readback
---------------------------------------

While the offsets of the readback case were chosen, a copy of the testbench
that ran a single round of 74 pairs failed on the frozen RTL without a
mutant::

    BENCH FAIL ready low with room in both buffers (enqueue 0, dequeue 0) [test pseudo, clk edge 24243, ring edge 3030, 30304375]

The port readback had waited since its command, and the level-1 readback that
replaced it took the first free slot at clk edge 24242, in the cycle in which
the 64-cycle count of the waiting request ran out. Ready was then low in the
next cycle with both buffers empty and no pseudo-update waiting, where
sections 3.1 and 6.4 of the interface specification expect it high. The cost
is one cycle without acceptance, and no event is lost. From the RTL, the same
follows for any readback or announcement that finds a free slot in the cycle
in which its wait reaches 64 cycles. The count also runs on across a write of
``READBACK_CMD`` that replaces a waiting readback, so the replacement became
urgent less than 20 cycles after its command. The specification does not say
whether a replaced readback's wait carries over. The case keeps to 52 to 59
pairs, which do not reach the urgency, and the RTL is frozen.
