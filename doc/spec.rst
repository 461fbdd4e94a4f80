.. ==============================================================================
.. spec.rst
.. Design, floorplan, clocking and budgets of the engine
.. ==============================================================================

==========================
BPE design specification
==========================

1. Design
=========

1.1 Function
------------

The backlog propagation engine (``bpe``) keeps the 28-bit byte backlog and the
active state of every scheduling node above the 16,384 egress queues of one
400 Gb/s slice. The queue manager on the south side presents one enqueue and
one dequeue event per cycle. For each event the engine adds or subtracts the
event's length at the queue's five ancestors, updates a parent's bitmap where a
child's active state changes, and reports each node update to the dequeue
scheduler on the north side. A register ring on a separate clock reaches the
control and status registers.

The block is one flat level on the stock ASAP7 kit at 800 MHz, with 24,836
synthesized logic cells, 44,021 placed standard cells and 24 SRAM macros in
release 2.0 (commit ce14698, census of release 2.0, section 5), and it is
closed with the long-life rules of section 9. Ports, event semantics and registers are
given in the BPE interface specification.

1.2 Node tree and storage
-------------------------

The node tree and its storage are given in the following table. Node ids and
bank bits are fields of the 14-bit queue id.

===== ======= ======== ========== ========= ==========================================
Level Nodes   Children Node id    Bank bits Storage
===== ======= ======== ========== ========= ==========================================
1     2,048   8        qid[13:3]  qid[6:3]  16 fakeregfile_128x64, word qid[13:7]
2     256     8        qid[13:6]  qid[8:6]  8 fakeregfile_32x46, word qid[13:9]
3     64      4        qid[13:8]  none      2R2W flip-flop file, ``L3_ENTRIES`` words
4     16      4        qid[13:10] none      2R2W flip-flop file, 16 words
5     4       4        qid[13:12] none      2R2W flip-flop file, 4 words (ports)
===== ======= ======== ========== ========= ==========================================

An SRAM word holds one node as a 43-bit SEC-DED codeword of its backlog and
8-bit bitmap, in the layout of the BPE interface specification, section 6.1.
The unused upper bits (21 at level 1, 3 at level 2) are written as zero, and
the write mask is tied high. The bank bits are the low bits of the node id, so
consecutive nodes fall in different banks. The file levels hold a 28-bit
backlog and a 4-bit bitmap per node and have no check bits.

1.3 Units
---------

The units are listed in the following table in data-flow order.

============== =================== ================================================================
Unit           Module              Function
============== =================== ================================================================
Event intake   ``bpe_intake``      Two-entry skid buffer per link, shared ready register, ordering,
                                   merge, split and issue
Group pipeline ``bpe_group_pipe``  Carries each issued group through stages 2 to 9
Level-1 lanes  ``bpe_level1``      Bank crossbar to 16 macros, SEC-DED correction, forwarding,
                                   backlog and bitmap update, encoding
Level-2 lanes  ``bpe_level2``      The same on 8 macros
Levels 3 to 5  ``bpe_file_level``  One 2R2W file per level with read, forward, combine and write
Update bus     ``bpe_bus_reg``     Output registers of each level and lane
Control        ``bpe_ctrl``        Reset synchroniser, SRAM clear, main-domain registers, counters,
                                   pseudo-update requests
Register ring  ``bpe_ring``        Ring hop, ring-domain registers, command and status crossings
Wrappers       ``bpe_sram_l1``,    Macros with gated read and write clocks, clock gate,
               ``bpe_sram_l2``,    synchroniser
               ``bpe_clock_gate``,
               ``bpe_sync``
============== =================== ================================================================

One ready register drives both ``enq_ready`` and ``deq_ready``. It is high when
both skid buffers can take another event. The two links therefore accept in the
same cycles, and a split cannot leave one link's buffer a cycle ahead of the
other's. Events are applied in the order in which they were first presented, and
the intake keeps an age bit for this, because an event can wait on a low ready
while the other link presents a newer one. Events first presented in the same
cycle go enqueue first, so only the dequeue link needs the bit. It follows the
link alone and has no reset, so an event presented while the main domain is
still in reset keeps its age. The next one or two events
form a group, which is merged, split or issued as a pair by comparing the two
level-1 nodes, level-1 banks and level-2 banks (BPE interface specification,
section 3.4). With the group, the issue register takes the join level, which is
the lowest level at which the two lanes' nodes are equal, and the sum of both
deltas.

The two lanes pass through the levels in lockstep. Below the join level each
lane updates its node. From the join level upward, lane 0 applies the sum of
both deltas and both bitmap carries in one update and lane 1 is idle, which is
how the port level takes both lanes' deltas in one cycle. A bitmap at level 2
and above changes only through the carry from the level below. A level-L update
carries to level L+1 when its node's active state changes, and the carry moves
up one level per stage.

Scrub, node readback and port-enable announcements use pseudo-updates. The
control unit requests them, and the intake grants one in a cycle in which lane 1
is free and, at levels 1 and 2, its bank differs from lane 0's. A pseudo-update
has a zero delta and no bitmap operation. It passes the same forwarding as an
event, so its write-back cannot overwrite a newer value, and where it meets lane
0's node it is folded into lane 0's update. A wait counter runs while any
readback or announcement waits, and no grant restarts it. When it reaches 64
cycles the requests turn urgent, later ones included, until none waits. While
they are urgent the ready register is held low until both buffers have drained,
which leaves an empty slot in the next cycle, and they take the freed slots one
after another. One cycle of low ready is not enough when every pair
splits on the pseudo-update's own level-1 bank (BPE design review, T2). Scrub
takes only free slots.

2. Pipeline
===========

2.1 Stage plan
--------------

Cycle 0 ends at the clock edge that accepts the event, and edge n ends cycle n.
A group that issues without waiting passes the stages in the following table.
The pipeline does not stall.

+-------+-------+----------------------------+--------------------------+----------------------------+----------+
| Cycle | Stage | Level 1                    | Level 2                  | Levels 3 to 5              | Bus pins |
+=======+=======+============================+==========================+============================+==========+
| 1     | I     | Intake orders, compares, merges or splits, finds the join level, loads the issue register     |
+-------+-------+----------------------------+--------------------------+----------------------------+----------+
| 2     | A     | Address crosses the strip  | As level 1               |                            |          |
|       |       | to the bank address        |                          |                            |          |
|       |       | register                   |                          |                            |          |
+-------+-------+----------------------------+--------------------------+----------------------------+----------+
| 3     | B     | Bank register drives the   | As level 1               |                            |          |
|       |       | macro, read latched at     |                          |                            |          |
|       |       | edge 3                     |                          |                            |          |
+-------+-------+----------------------------+--------------------------+----------------------------+----------+
| 4     | R     | Read data returns to the   | As level 1               |                            |          |
|       |       | lane register, forwarding  |                          |                            |          |
|       |       | select registered          |                          |                            |          |
+-------+-------+----------------------------+--------------------------+----------------------------+----------+
| 5     | M1    | Correct, forward, update,  | Correct                  |                            |          |
|       |       | carry                      |                          |                            |          |
+-------+-------+----------------------------+--------------------------+----------------------------+----------+
| 6     | M2    | Encode, write latched at   | Forward, update, carry   | Level 3 read               | Level 1  |
|       |       | edge 6                     |                          |                            |          |
+-------+-------+----------------------------+--------------------------+----------------------------+----------+
| 7     | M3    |                            | Encode, write latched at | Level 3 forward, combine,  | Level 2  |
|       |       |                            | edge 7                   | carry, write. Level 4      |          |
|       |       |                            |                          | read                       |          |
+-------+-------+----------------------------+--------------------------+----------------------------+----------+
| 8     | M4    |                            |                          | Level 4 update and write.  | Level 3  |
|       |       |                            |                          | Level 5 read               |          |
+-------+-------+----------------------------+--------------------------+----------------------------+----------+
| 9     | M5    |                            |                          | Level 5 update of both     | Level 4  |
|       |       |                            |                          | lanes, write               |          |
+-------+-------+----------------------------+--------------------------+----------------------------+----------+
| 10    | O     |                            |                          |                            | Level 5  |
+-------+-------+----------------------------+--------------------------+----------------------------+----------+

The bank address registers stand beside their macros. The write path has no
bank register, so the lane's result register drives the macro's write port
through the crossbar, and the macro latches level-1 write data at the end of
M2. Each level loads its bus registers at the end of its update cycle, so level
L is on the pins in cycle L + 5.

2.2 Forwarding
--------------

A macro latches a read at the edge that ends stage B. A read and a write of the
same word at one edge return the old word, so the read misses every write
latched at that edge or later, and those writes are forwarded. The write of a
group k cycles older is latched at edge W - k in the reading group's count,
where W is the level's write edge, and it is missed while W - k is at or after
the read edge. The following table gives the resulting depths.

========= ========== ========== ======================== ====================
Level     Read edge  Write edge Older groups forwarded   Sources (both lanes)
========= ========== ========== ======================== ====================
1         3          6          3 (k = 1, 2, 3)          6
2         3          7          4 (k = 1, 2, 3, 4)       8
3 to 5    L + 3      L + 4      1 (k = 1)                2
========= ========== ========== ======================== ====================

The files of levels 3 to 5 are read in the cycle before their update, and the
read register loads at the edge on which the group one cycle older writes, so
only that group is forwarded. The youngest matching source wins. Node ids are
compared one stage early, so the update stage sees a registered one-hot select.
The same-edge write is always taken from forwarding. At ``L3_ENTRIES`` = 32,
forwarding and write enables act per node field, so a write of one node in a
word leaves its neighbour unchanged.

2.3 Critical loops
------------------

The update stages hold the critical paths. Each closes a loop from its result
register back to itself through the forwarding select, so it must fit in one
cycle. At level 1 the stage is correction, forwarding select, 28-bit add with
saturation, bitmap operation and carry. Level 2 corrects one stage earlier, so
its update stage holds the select, the add, the bitmap operation and the carry.
At the file levels the stage is forwarding select, three-input add, bitmap
operation and write. The file read multiplexer lies outside the loop, because the read is
registered one stage earlier. The level-1 crossbar spans the full strip, and
stages A and R give each direction a whole cycle for it. The latency bound
leaves one spare cycle (section 3.3). A long path found at placement is fixed
in the RTL by moving work between stages, and a stage added there takes the
spare cycle.

3. Throughput and latency
=========================

3.1 Issue rate
--------------

A pair splits when its level-1 nodes differ but share a level-1 bank, or its
level-2 nodes differ but share a level-2 bank. For two uniformly random queue
ids, the cases are counted over the 2,048 equally likely relations of
qid[13:3] in the following table.

===== ==================================== ====================
Case  Condition                            Count in 2,048
===== ==================================== ====================
A     qid[6:3] equal, level-1 nodes differ 128 - 1 = 127
B     qid[8:6] equal, level-2 nodes differ 256 - 8 = 248
A, B  qid[8:3] equal, qid[13:9] differ     32 - 1 = 31
Split A or B                               127 + 248 - 31 = 344
Merge Same level-1 node                    1
===== ==================================== ====================

A split pair takes two cycles and every other pair one, so a pair takes
(2,048 + 344) / 2,048 = 1.168 cycles on average, and the intake issues
2 / 1.168 = 1.71 events per cycle. This is 7% above the required 1.6 and 14%
above the 1.5 that the slice needs at 64-byte packets. Pairs on different banks
issue every cycle, at 2.0 events per cycle. The skid buffers and the shared
ready register add no bubble, because the intake always holds a group to issue
while both links are valid.

3.2 Free slots and scrub rate
-----------------------------

Lane 1 is free in both cycles of a split and in a merged pair's cycle, which is
(2 x 344 + 1) / 2,392 = 28.8% of cycles at the uniform load. A level-1
pseudo-update also needs its bank to differ from lane 0's (15 in 16), which
leaves 27.0% of cycles, and a level-2 one 25.2%. Free slots come in pairs after
each split, and a scrub that falls due at a random cycle waits about 4.5 cycles
for one
(estimate, counted over a random sequence of uniform groups). A scrub pass over
the 2,304 level-1 and level-2 nodes therefore takes about
2,304 x (interval + 4.5) cycles at the uniform load. At an interval of 1,000
cycles that is 2.3 million cycles (2.9 ms). An interval below 2 acts as 2, and
a scrub takes only one slot of each pair, so at the lowest intervals about one
scrub issues in each split, 344 / 2,392 = 0.14 per cycle (estimate), and a pass
takes about 16,000 cycles (20 us), near the 15,000 of the formula at an
interval of 2. At 2.0
events per cycle no slot is free and scrub stops.

3.3 Latency
-----------

An event accepted at edge 0 and issued at once puts its level-5 update on the
bus in cycle 10, and the bench samples it at edge 10. The bound is 11 cycles
without bank conflicts, so one cycle remains. The newer event of a split issues
one cycle later and reaches the same bound.

3.4 Measured figures
--------------------

The testbench prints the figures in the following table, which the locked goals
read. No other run prints them, and they are measured with no ring activity.

====================================== ================== ==================================================
Line printed by the testbench          Run                Goal
====================================== ================== ==================================================
``FIGURE uniform_events_per_kcycle N`` ``+test=workload`` ``bench_uniform_events_per_kcycle`` at least 1,600
``FIGURE banked_events_per_kcycle N``  ``+test=banked``   ``bench_banked_events_per_kcycle`` at least 2,000
``FIGURE latency_cycles N``            ``+test=banked``   ``bench_max_latency_cycles`` at most 11
====================================== ================== ==================================================

A rate is the number of events accepted in a steady window with both links
valid in every cycle, times 1,000, over the window's cycles. The latency is the
largest number of ``clk`` edges, over the run, from the accepting edge to the
first edge at which the event's level-5 update is sampled on the bus. The fifth
whole sign-off (commit f0423ea) measured 1,714 events per 1,000 cycles on
uniform ids, 2,000 on disjoint banks and a latency of 10 cycles.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The clocks are given in the following table. They are asynchronous to each
other.

============ ============ ================= ======= =================================================
Clock        Pin          Functional        Shift   Clocks
============ ============ ================= ======= =================================================
``clk``      ``clk``      800 MHz (1.25 ns) 100 MHz Everything except the ring domain
``ring_clk`` ``ring_clk`` 100 MHz (10 ns)   100 MHz Ring hop, ring-domain registers, ring side of the
                                                    crossings
============ ============ ================= ======= =================================================

Every register group with an enable is clocked through ``bpe_clock_gate``, an
ICG cell whose test enable is ``scan_en``. Each macro's read and write clocks
come from separate gates, enabled by the bank's read or write enable.

4.2 Crossings
-------------

The crossings between the domains are listed in the following table. Each one
is bounded by a maximum delay of one ``clk`` period (1,250 ps) that ignores
clock latency, and none is checked for hold.

==================== ======================= ==================================================================
Crossing             Direction               Method
==================== ======================= ==================================================================
Register command     ``ring_clk`` to ``clk`` Request and acknowledge through two-stage synchronisers, address
                                             and data held stable in ring-domain registers while the request
                                             is up
Status copy          ``clk`` to ``ring_clk`` The same, with a snapshot of the main-domain values held stable
                                             in main-domain registers
Main reset           ``rst_n`` to ``clk``    Two-stage synchroniser
Ready gating         ``rst_n`` to the pins   AND gate on ``enq_ready`` and ``deq_ready``
==================== ======================= ==================================================================

A synchroniser's first stage feeds only its second stage, and no scan chain
ends on a first stage. A chain ends on a flip-flop with a reset, so that its
scan output is known after reset in functional mode, and not on the ring's
output data, which a read before the first status copy after power-up leaves
undefined.

4.3 Resets
----------

The flip-flops have synchronous resets only, because the ASAP7 scan flip-flops
have no asynchronous reset. ``rst_n`` is asserted asynchronously. It gates both
ready outputs directly, so no event transfers while it is low, and it passes the
two-stage synchroniser in ``bpe_ctrl`` to reset the main domain. After release
the control unit writes a zero codeword to one word of every bank per cycle.
Level 1 needs 128 cycles and level 2 only 32, so the clear takes 128 cycles,
after which the ready register may rise.

``ring_rst_n`` is synchronous to ``ring_clk`` and is timed like the ring ports.
It acts at the next ``ring_clk`` edge on every ring-domain register. The control
state that the main domain uses (port enables, scrub settings, error-injection
mask) is held in main-domain registers that only ``rst_n`` clears, so a ring
reset alone changes nothing on the event links, the update bus or those
registers. A command crossing between the domains completes or is reported as
aborted when either side resets. What each reset does alone is given in the BPE
interface specification, section 7.

Every clock gate's enable includes its domain's synchronous reset and, in the
main domain, the SRAM clear. A gated register group therefore resets like the
others, even when its enable stays low throughout the reset.

4.4 Modes and scan
------------------

The modes are ``func`` and ``shift``. Case analysis holds ``scan_en`` at 0 in
``func`` and at 1 in ``shift``, where both clocks run at 100 MHz from their
pins. Capture cycles are timed by ``func``.

Full scan uses nine chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7
hold the ``clk`` flip-flops and chain 8 the ``ring_clk`` flip-flops, so no chain
crosses a domain, and the chains of one domain are balanced within 10%. Every
flip-flop of the netlist is on a chain, and the spare flip-flops (section 11)
are on none. The plain flip-flops of the netlist are swapped for
scan flip-flops after the floorplan, and the chains are stitched by location
after the first global placement. The scan ports stand in the RTL, with
``scan_out`` tied low until the chains are stitched.

5. Sizing parameter
===================

``L3_ENTRIES`` sets the number of words of the level-3 file. At 64 (planned)
each word holds one node, and at 32 each word holds two nodes, each field with
a separate write enable and node-id forwarding. The value changes neither the
function nor the throughput.

The two values hold the same 2,048 bits of node state, and each read port
selects among the same 2,048 bits (64 words of 32 bits or 32 words of 64 bits),
so the cell counts are expected to be close. Cells are counted at the first
synthesis with both values, and the value whose count lies nearest the planned
49,000 is kept. If neither count lies within 10% of 49,000 (44,100 to 53,900),
the planned size in this specification is corrected to the measured count, and
no logic is added or removed to reach it.

The counts of the first synthesis and of a placement at each value are given in
the following table (second netlist of the first synthesis run record, and the
run record of the placed-design checks).

====================================== ============ ============
Figure                                 64 words     32 words
====================================== ============ ============
Synthesized logic cells                26,425       26,395
Placed standard cells, without taps    52,914       51,958
====================================== ============ ============

Neither synthesized count lies within 10% of 49,000, so the planned size is
corrected to 26,400 synthesized logic cells. The values differ by 0.1%, and 64,
the planned value, is kept. The placed count is about twice the synthesized one
because every scan flip-flop is followed by an inverter and the 70 ps slew limit
and setup repair add about 17,000 buffers. It lies 8% above the 49,000 of the
first estimate.

The frozen netlist of commit 95f31ec has 24,742 synthesized cells, 24,730 of
them logic cells (run record of the third whole sign-off). After the one later
RTL change (commit d1bfca5) the netlist has 24,573 cells, 24,561 of them logic
cells, and 54,458 standard cells are placed and routed (run record of the
fourth whole sign-off). The fifth whole sign-off (commit f0423ea) places and
routes 52,145 standard cells on the same netlist. The design's claimed size for
sign-off is that measured count of 24,561 logic cells.

Release 2.0 (commit ce14698) is synthesized from the RTL of release 1.1, with
24,836 logic cells, and places and routes 44,021 standard cells, the 576 spare
cells and their 48 ties among them (census of release 2.0). That is 10% below
the 49,000 of the first estimate. The flow of release 2.0 adds 18,549 cells to
the synthesized netlist, against 27,363 in release 1.1, because the tree's
leaf clusters are larger, the setup repair at placement is left out and the
repairs are priced by power (recovery run record). The metal-only change of
release 2.1 keeps every cell of release 2.0 (section 10.3).

6. Floorplan
============

6.1 Cell area
-------------

The first area estimate is given in the following table. The macro sizes are
those of the kit's LEF views, and the standard-cell counts are estimates until
the first synthesis.

======================================= ====== ========== =========
Item                                    Count  Each (um2) Area (um2)
======================================= ====== ========== =========
Scan flip-flops (SDFHx1)                7,000  0.36       2,520
Other standard cells                    42,000 0.08       3,360
fakeregfile_128x64 (8.36 x 33.60 um)    16     280.9      4,494
fakeregfile_32x46 (6.08 x 16.80 um)     8      102.1      817
Total                                                     11,191
======================================= ====== ========== =========

The flip-flop estimate holds 2,688 bits of file state (64, 16 and 4 nodes of 32
bits), about 860 bits of group pipeline (eight stages of a 108-bit group), and
the lane, forwarding, bank, bus, intake, ring and control registers.

6.2 Outline
-----------

The outline is a strip with an aspect ratio of 5:1 at 50% starting utilization,
counting standard cells and macros over the core. The core area is then
11,191 / 0.50 = 22,383 um2, its height is sqrt(22,383 / 5) = 66.9 um, and its
width is 5 x 66.9 = 334.5 um, so the core is about 335 um by 67 um (estimate),
or 248 rows of 0.27 um. The floorplan script computes the outline from the
synthesized netlist until RTL freeze, when the outline is fixed.

The RTL was frozen at commit 95f31ec, and the outline was fixed from 50%
starting utilization of that netlist. Its 24,742 cells, whose scan flip-flops
and cells take 4,364 um2, and the macros' 5,311 um2 give a core of 311.850 by
62.370 um (231 rows) and a die of 316.170 by 66.690 um, 21,085 um2, at 49.7%
utilization before taps (floorplan report of the third whole sign-off). The
netlist of commit d1bfca5 takes 4,365 um2 and also fills 49.7% of that core
(floorplan report of the fifth whole sign-off). The floorplan script keeps this
core for later netlists and stops on one that would fill more than 53% of it.

One RTL change followed the freeze, for a failing testbench case: commit
d1bfca5 lets a pseudo-update that takes a free slot in the cycle in which it
turns urgent set no ready hold (run record of the ready-hold case). The outline
stayed as fixed.

6.3 Macro row
-------------

The macros form one row, flush with the south core edge, in two mirrored wings.
The content of one wing, from the centre outward, is given in the following
table.

=========== ================================================================== ==========
Position    Content                                                            Width (um)
=========== ================================================================== ==========
1           Level-2 pair, two columns of two stacked 32x46 banks, one channel  17.16
2 to 5      Four level-1 pairs, each two 128x64 banks and one channel          86.88
Wing        8 x 8.36 + 2 x 6.08 + 5 x 5                                        104.04
=========== ================================================================== ==========

Two stacked level-2 banks are 2 x 16.8 = 33.6 um tall, the height of a level-1
bank, so the row is 33.6 um tall and leaves a band of 62.37 - 33.6 = 28.77 um
to the north in the fixed core. The two wings take 2 x 104.04 = 208.08 um, and
the centre gap takes the remaining 311.85 - 208.08 = 103.77 um. In the layout
the channels are 5.04 um wide and neighbouring macros stand up to 0.08 um
apart, so the centre gap runs from x = 106.700 to 209.452 um, 102.75 um wide
(floorplan report of the fifth whole sign-off). The outermost level-1 banks are
flush with the west and east core edges.

The macros have all signal pins on one edge, on M4. The two macros of a pair
face their pin edges across a shared channel (MY on the left, R0 on the right),
and pairs stand back to back. Each channel is about 5 um wide and carries a hard
placement blockage, because rows that short get no tap cell. A level-1 macro
uses 104 signal pins besides its tied-off data and mask pins, so a pair needs
about 208 routes out of its channel, against about 240 vertical tracks on M3
and M5 in 5 um. Routes can also leave over the macros on M5 to M7, because the
macro obstructions stop at M4. The macro views ask for 50 ps of hold on every
input at every corner, about five buffer delays at FF, so the hold buffers of
each pair sit at the north mouth of its channel.

The level-2 banks lie nearest the centre, because their update follows level 1
by one stage. The pins of the farthest level-1 bank lie about 148 um from the
centre of the fixed outline, which stages A and R cover. The scripts find every
macro and pin by query, by level and bank, and no coordinate is typed into a
flow setting.

6.4 Regions
-----------

The placement regions are given in the following table, with the sizes of the
fixed outline.

======================== ============== ======================================================================
Region                   Size (um)      Contents
======================== ============== ======================================================================
Centre gap               102.8 x 33.6   Event pins, clock entry, skid buffers, intake, issue register
Band north of the macros 311.9 x 28.8   Bank address registers above their banks, lane logic, files of levels
                                        3 to 5 near the centre, bus registers along the north edge
West end of the band                    Ring hop and ring-domain registers, with a buffered path to the east
                                        ring output
======================== ============== ======================================================================

Cells keep 1 um from the macros, the same as the rows. The flow's default of
10 um took 20 um from the centre gap, packed it to 80% and overflowed global
routing at the gap edges (run record of the routing congestion).

In the first estimate's core of 335 by 67 um, after the macros and the ten
channels (1,680 um2), 15,454 um2 remain for 5,880 um2 of standard cells, a
density of 38% at the start (estimate). Growth of a quarter from timing repair,
hold buffers and the clock tree still leaves it under 50%. In the fixed core,
19,450 - 5,311 - 1,693 = 12,446 um2 remain beside the macros and channels, and
the fifth whole sign-off places 6,844 um2 of standard cells there, a density of
55% after routing.

6.5 Pin edges
-------------

The pins are placed by edge as in the following table, in the fixed outline.
The pitch is the usable edge length over the number of pins, except on the
south edge, where the pins stand 1.08 um apart about mid-length.

===== =========================================================== ==== =============== ========
Edge  Ports                                                       Pins Usable length   Pitch
===== =========================================================== ==== =============== ========
South ``clk`` at mid-length, ``rst_n`` beside it, ``enq_*``,      64   102.75 um (gap) 1.08 um
      ``deq_*``
North ``upd_l1_*`` to ``upd_l5_*``                                362  308.2 um        0.85 um
West  ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``scan_en``,   61   24.8 um         0.41 um
      ``scan_in``
East  ``ring_out_*``, ``scan_out``                                58   24.8 um         0.43 um
===== =========================================================== ==== =============== ========

The macros cover the south edge outside the centre gap, so the south pins lie in
the gap. On the west and east edges the outer macros cover the lower 33.6 um of
the core, so the pins lie between 2 um above the macro row and 2 um below the
top of the core. The north pins keep 4 um from each corner. The densest edge
still leaves about 8 tracks of 48 nm per pin.

6.6 Placement and repair
------------------------

Global placement is timing-driven, and its repair passes buffer the netlist
for slew on a rough placement at overflows of 0.3 and 0.18. Release 1.1 kept
those buffers, 15,327 of its 27,363 added cells (census run record of release
1.1). They are now taken out before the placement's own repair, each buffer
tree as a whole with its loads joined to the net that feeds it. Where the
placer's logic changes left loads that take the inverted signal, one inverter
of the tree stays to drive them, and trees that reach a port stay whole. The
repair then buffers the placement as it stands. Global placement without the
placer's repair, which would spare the same buffers, packed the logic at the
level-2 channel of the west wing, and global routing overflowed there
(recovery run record).

Every tied macro pin has a tie cell of its own after the floorplan. Ties of
neighbouring pins of one macro with the same value are merged, from the top of
the macro down, into groups that keep the tie net's Elmore delay under 15 ps
when the whole net, to the group's farthest pin, runs on M2 (46 ohm and
0.19 fF per um) with every pin's 5 fF at its end. That holds the pins' slew
near half of the 70 ps limit on any route. The merged ties and their nets are
held from the later repairs, which would otherwise split them again. The
1,752 tied macro pins take about 530 ties this way.

The placement is repaired for slew and load only. Setup is first repaired
after the tree, with 75 ps of slack in hand, and again on global routes
(section 9.4). A setup repair at placement sized every cell of the design
together, 20,289 of them up, on paths that mostly met once the tree was
built, and it put about 1,400 flip-flops on drives 3 and 4, whose clock pins
draw several times the power of drive 1. Scan flip-flops of drive 3 and 4 are
barred from the repairs, which buffer such outputs instead, because a buffer
draws power only when its data moves. Without the placement's setup repair
the workload power fell by 0.48 mW and no flip-flop is above drive 2
(recovery run record).

Global placement, the placement's repair and the tree stage price the power
of the workload. The bench's workload test, which is also the power workload
of sign-off, is traced at the engine's ports, and these steps play the trace
on the netlist that they change and weigh one percent of its power as one
percent of cell area. The slew buffers of the placement's repair then drew
0.33 mW less and the tree 0.08 mW less (trial T43 against T40). The weight is
kept in the database, so the repairs on global routes and on the routed
layout price power too, by the tool's default activity without the trace.
From global routing on, the wire estimates follow the extraction rules of
sign-off instead of the platform's wire values (section 9.4).

7. Power grid
=============

7.1 Grid
--------

Signals use M1 to M7, and M8 and M9 carry only power. The grid layers are given
in the following table.

===== ========== ================================================================
Layer Direction  Use
===== ========== ================================================================
M1    along rows Rails
M2    along rows Rails
M5    vertical   Straps, and straps over every macro onto its M4 supply stripes
M6    horizontal Straps
M7    vertical   Straps
M8    horizontal Mesh
M9    vertical   Mesh, whose straps are the block's ``VDD`` and ``VSS`` pins
===== ========== ================================================================

The strap pitch on M5 to M7 leaves tracks for the clock trunk and branches of
section 8. At least two M5 straps of each net cross every macro, one near each
side (section 7.3).

7.2 Power
---------

The grid is sized for the Liberty power of the workload plus the stated macro
power, which sign-off adds on top. The parts are given in the following
table, with the standard cells as measured.

=============================== ============================================ ==================
Part                            Basis                                        Power (mW)
=============================== ============================================ ==================
Level-1 macros, stated          16 x 1.5 mW                                  24.0
Level-2 macros, stated          8 x 0.7 mW                                   5.6
Macro clock pins, gated         1.345 pJ an edge, at the uniform load        14.7 (estimate)
Macro clock pins, if ungated    48 pins x 2.15 mW                            103
Standard cells                  Workload activity, fifth whole sign-off      10.9
=============================== ============================================ ==================

A macro clock pin draws 2 x 1.345 pJ x 800 MHz = 2.15 mW when clocked every
cycle, so the read and write clocks are gated by the bank's enables. At 1.71
events per cycle each level-1 bank is read and written in 1.71 / 16 = 10.7% of
cycles and each level-2 bank in 21.4%, which gives 32 x 2.15 x 0.107 +
16 x 2.15 x 0.214 = 14.7 mW. The macro views have a typical corner only, so
this figure is an estimate.

The fifth whole sign-off (commit f0423ea) gives 57.2 mW for the workload run at
TT, 46.3 mW of it in the macros (the stated 29.6 mW and their Liberty power)
and 10.9 mW in the standard cells. The macro share rests on the typical-only
views, so it is an estimate.

7.3 Static IR drop
------------------

Power and drop are judged at the typical corner (0.7 V), where the limit of 2%
per rail is 14 mV on ``VDD`` and 14 mV on ``VSS``. The block is fed over its M9
pins.

The macros are the densest load. A level-1 macro draws 1.5 + 0.46 = 1.96 mW,
about 2.8 mA per rail, through 44 M4 stripes per net that are 0.096 um wide and
8.3 um long (about 5 ohm/um). Fed from one side, a stripe drops about 1.3 mV,
and fed from both sides about 0.3 mV (estimates), which is why two M5 straps of
each net cross every macro. The fifth whole sign-off (commit f0423ea) measured
a worst drop of 0.85% (5.96 mV) on ``VSS`` and 0.81% (5.67 mV) on ``VDD``, both
at level-2 macros. It rests on the typical-only macro views, so it is an
estimate.

Sign-off judges the block alone, fed at its M9 pins. In the switch, the drop of
the chip's grid from the bumps to those pins adds to the block's drop.
Where the chip holds one 2% budget from bump to cell, the top's share is 2%
less the block's measured drop, which is 1.15% with the drop above.

8. Clock tree
=============

8.1 Structure
-------------

The ``clk`` tree starts at the south pin at mid-length. A trunk runs along the
strip on M6 with M7 links, branches run north and south on M5, and leaf buffers
drive the flip-flops and clock gates. Every clock net above the last buffer
stage is routed on M5 to M7, apart from pin access. ``ring_clk`` has a small
tree at the west end.

Each clock gate takes its clock straight from the tree. Where the gate drives
buffers, the net into it is a trunk net above the last buffer stage and has M5
to M7 as its own routing range (below). Where the gate drives register clock
pins directly, the net into it is a leaf net at the last buffer stage, like a
net into flip-flops, and may use the signal layers. Release 1.1 placed a feed buffer beside each of
the 194 gates instead, from before the trunk nets had that range. The feed
buffer was a seventh stage on every gated branch, and the tree balanced the
ungated branches against it, so the whole tree came about 25 ps later
(recovery run record).

Every input of a trunk net must climb to M5 within 1 um. The buffers have their
input pin on their west edge, and in the dense level-3 file the pins and stubs
of abutting cells took the tracks over it. Every buffer, inverter and gate of
the tree therefore keeps 4 free sites on its west side and 2 on its east side
at each legalisation after the tree is built. Every trunk net is also given M5
to M7 as its own routing range for global routing, detailed routing and the
routed ECO, because the detailed router otherwise left the clock-layer guides
of short trunk nets for M4. A trunk net that the router still takes below M5
is routed again, alone and if need be with a new global route, in the routed
ECO.

Each macro's ``rclk`` and ``wclk`` come from a clock gate each. A macro clock
pin presents 25 fF in its typical view (estimate), and an ICGx1 holds a 40 ps
transition at SS only up to about 2.5 fF, which is five flip-flop clock pins. A
gate that drives more than that needs drive 8 (an ICG of drive 8 holds 40 ps
at SS up to about 19 fF, and reaches about 55 ps into 28 fF) or a buffer after
it. Every gate is therefore upsized to drive 8 before the tree is built. The
tree builder and the repairs after it then size the gates again by their
loads and slack, and put a buffer after a gate where that is the better
choice. In release 2.0, 47 gates kept drive 8, 83 have drive 4 or less, and
each of the 48 macro gates has drive 2 or 3 and a buffer of drive 24 after
it, whose path is one stage longer (section 8.3).

Each leaf buffer drives up to 48 clock pins within 80 um. Left to its own
limits, the tree builder closed most leaf clusters at 9 to 11 pins, and on the
first placement of release 2.0 that took 705 leaf buffers for ``clk``. With
the larger clusters the same placement took 625 leaves and 89 tree buffers
fewer, and the latest clock pin at SS came 16 ps earlier (recovery run
record).

Every tree buffer is LVT. The tree builder takes its buffers from the SLVT
family (section 9.2), and the flow puts each on the LVT cell of its size
before the repair after the tree, because tree cells switch every cycle and
the LVT cell takes about a fifth less energy per edge. The tree of trial T56
then drew 2.011 mW against 2.173 mW and came 42 ps later, and the worst
transition at the clock pins of registers, gates and macros at SS rose to
37.4 ps (recovery run record).

The timer leaves the SDC's clock transition limit out on propagated clocks, so
the repairs never see a slow tree net. The routed ECO therefore reads every
net of the tree with sign-off's extraction, in OpenROAD from a DEF of the
routed database, because the router's own extraction read the trunk nets of
release 2.0 up to 13% under it. The buffer that drives a net above 39 ps is
sized up within its family, where it stands if it fits, and its nets are
routed again before the timing repair, which then times the change. The 1 ps
left to the limit is kept for the repairs and reroutes that follow, which move
wires beside the tree. In release 2.0 this sizes one buffer,
``clkbuf_0__07812_``, from BUFx8 to BUFx10. It drives the four leaf buffers of
the gated clock of one level-3 field over 61 um of M6, and the farthest leaf
input would read 40.1 ps at SS with the BUFx8 (run record of the clock slew at
tree buffer pins).

Sinks behind a gate have one stage more than ungated ones, and the tree
balances the two within the skew target. It also balances each macro's clock
pins with the registers that launch into them, because a late macro clock adds
directly to the 50 ps of hold that its inputs need.

8.2 Targets
-----------

The clock targets are given in the following table.

=============================================== ==================== ===============================
Target                                          Value                Judged
=============================================== ==================== ===============================
``clk`` skew                                    80 ps                At every corner
``clk`` insertion delay                         350 ps               At every corner
Transition on the clock network                 40 ps                SDC at every corner, every pin
                                                                     of the tree at SS and FF (clock
                                                                     report), sign-off at TT
Port registers from the mean ``clk`` arrival    62.5 ps              At every corner
Port registers from the mean ``ring_clk``       500 ps               At every corner
arrival
Clock wire below M5 above the last buffer       Pin access only      Routed layout
=============================================== ==================== ===============================

The port-register window is the larger of 5% of the period and 30 ps, which is
62.5 ps at 1.25 ns and is tighter than the skew target. Because the window is
taken about the mean arrival of all sinks, the port registers must not sit at
either end of the skew range.

8.3 Insertion estimate
----------------------

From the pin, a path passes a root buffer, two trunk repeaters (one per about
100 um of M6, to stay within 25 fF), a branch driver, a leaf buffer and a clock
gate, which is six stages. At SS a BUFx12f with a 40 ps input transition and
23 fF takes 44 ps, or 48 ps with the 1.092 derate, so six stages take about 290
ps and the wire about 35 ps more. The estimate of 325 ps at SS leaves 25 ps
against the 350 ps target. Release 1.1 had a gate feed buffer as a seventh
stage on gated paths, and reached its latest clock pin at 339.1 ps at SS
without derates (clock report of the release 1.1 run). Release 2.0 has no
feed buffer, larger leaf clusters and an LVT tree (sections 8.1 and 9.2).
The tree builder counts eight to nine stages from the pin to a clock pin, and
the latest clock pin lies at 273.7 ps at SS without derates (clock report of
the release 2.0 run), against an aim of 325 ps. The SLVT tree that the
builder made reached 223.4 ps.

9. Timing budget
================

9.1 Corners and derates
-----------------------

The corners are given in the following table. Sign-off checks setup and hold at
every corner with extracted parasitics, and ASAP7 has one set of extraction
rules for all of them.

====== ============== ==============================================
Corner Supply, temp.  Binding checks
====== ============== ==============================================
SS     0.63 V, 100 C  Setup, hold, port budgets
TT     0.70 V, 25 C   Clock transition, power, static IR drop
FF     0.77 V, 0 C    Hold
====== ============== ==============================================

At SS the derates multiply OCV and the 4% aging derate as in the following
table. OpenSTA applies the most specific derate instead of combining them, so a
derate set on the macro cells replaces the design-wide one, and each product is
set explicitly.

=============================== ==================== ===========
Object                          Late                 Early
=============================== ==================== ===========
Standard cells                  1.05 x 1.04 = 1.092  0.95
fakeregfile macros (TT view)    1.10 x 1.04 = 1.144  0.90
Nets                            1.05                 0.95
=============================== ==================== ===========

At TT and FF at least the OCV derates apply (1.05 and 0.95 on cells and nets,
1.10 and 0.90 on the macros). The long-life settings are applied by one script
that only tightens the kit.

9.2 Limits
----------

The timing limits are given in the following table.

============================= =====================================
Item                          Value
============================= =====================================
Setup uncertainty             40 ps on both clocks
Hold uncertainty              10 ps on both clocks
Data transition               70 ps
Clock transition              40 ps
Threshold voltages            RVT first, then LVT and SLVT
SLVT share                    35% of cells at most
============================= =====================================

RVT is named first, so the flip-flops are mapped to RVT. The repairs swap the
threshold voltage of cells on their paths, and in release 2.0 6,199 of the
6,426 scan flip-flops (48 spares included) stayed RVT, 201 became LVT and 26
SLVT. The tree builder takes every buffer of a tree from one family, which it
picks at the tree stage, and no list is given to it. With setup first
repaired after the tree (section 6.6), it took the SLVT family for both trees,
where it had taken RVT when the placement had been repaired for setup. A given
list of SLVT buffers built another tree, with 48.5 ps of skew and +29.0 ps of
setup slack, so no list is given, and the flow then puts every SLVT tree cell
on the LVT cell of its size (section 8.1). Both trees of release 2.0 are LVT,
and each layout's clock report and sign-off judge the tree that it makes
(recovery run record). The SLVT share of release 2.0 is 3.3%.

9.3 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers, so the tree's
insertion is not charged to them and the port-register window is. The time left
inside the block on each port path at SS is given in the following table. The
register's clock-to-output (115 ps) and setup (40 ps) are estimates from the
Liberty tables at a 40 ps clock transition, with the 1.092 derate.

================================ ====== ======= =========== ====== ======== =========
Path                             Period Outside Uncertainty Window Register Left (ps)
================================ ====== ======= =========== ====== ======== =========
Event inputs to skid registers   1,250  500     40          62.5   40       608
Ready register to ``*_ready``    1,250  550     40          62.5   115      483
Bus registers to ``upd_*``       1,250  625     40          62.5   115      408
``ring_in_*``, ``ring_rst_n``    10,000 4,000   40          500    40       5,420
Ring registers to ``ring_out_*`` 10,000 4,000   40          500    115      5,345
================================ ====== ======= =========== ====== ======== =========

Each port register stands beside its pin, so the time left pays for a buffer,
a short wire and, on the ready pins, the AND gate with ``rst_n``. The ring
output path also crosses the strip from the ring hop at the west end.

The minimum port delays are 0 ps. An input register clocked later than the mean
needs that lateness plus the 10 ps hold uncertainty and its hold time as delay
ahead of it. An output register clocked earlier than the mean by more than its
fast clock-to-output less 10 ps fails hold at the pin. The tree keeps every
port register within the window but on no chosen side of the mean, so the
hold repair after the tree pads the port paths that need it.

The path from ``rst_n`` to the ready pins, the path from ``rst_n`` to its
synchroniser and the data of every crossing are bounded at 1,250 ps.

9.4 Internal paths
------------------

The time left for logic and wire in the main internal stages at SS is given in
the following table (estimates). The macro read takes 218 ps in its typical
view, or 249 ps with the 1.144 derate, and a macro input needs 50 ps of setup.
Local skew between launch and capture is not included.

=============================================== ==================================== =========
Path                                            Fixed costs (ps)                     Left (ps)
=============================================== ==================================== =========
Register to register                            40 + 115 + 40                        1,055
Stage A, issue register to bank address         40 + 115 + 40                        1,055
register, up to 160 um
Stage B, bank address register to macro         40 + 115 + 50                        1,045
Stage R, macro read to lane register, up to     40 + 249 + 40                        921
160 um
Stage M2, result register through encoder and   40 + 115 + 50                        1,045
crossbar to the macro write port
=============================================== ==================================== =========

The 1,055 ps of the update loops is about 965 ps of Liberty delay before the
derate. The setup repairs of the flow keep 75 ps of this in hand after the
tree and on global routes, and none runs before the tree. The update loops lose 16 to 57 ps to the built tree, and with no margin
the 28-bit adders kept whichever carry structure the last repair had reached,
which moved the worst slack by about 100 ps (+133.6 ps to +30.3 ps) between two
placements (closure run record). The router takes up to 44 ps more from the
level-1 and level-3 buses that pass the level-2 channel. Release 1.1 kept 60
and 50 ps and ended at +114.9 ps, against an aim of 62.5 ps (5% of the period)
for release 2.0. The routed slack of the trials moved widely with the margin
after the tree (+14.9 ps at 20 ps, +25.3 ps at 40 ps, +95.7 ps at 60 ps, and
+72.9 ps at 60 ps and +118.5 ps at 45 ps with the barred flip-flop sizes),
and from +5.8 to +128.6 ps with the repair steps around the tree, because the
level-1 and level-3 buses that pass the level-2 channel take their detours as
the router finds room (recovery run record).

From global routing on, the wire estimates follow the extraction rules that
sign-off extracts with. With them the repair on global routes adds fewer
buffers, and the margin went from 60 to 75 ps. On the five trials with these
estimates and 75 ps, sign-off's worst slack came between 10 ps below and
54 ps above the margin (T50 and T55 to T58), and with 60 ps one trial (T48)
ended 24 ps below it, at +35.6 ps. The release 2.0 layout met +81.0 ps.

10. Engineering changes
=======================

10.1 Method
-----------

A change to a signed-off release is made on its routed database. The release's
RTL, testbench and scripts stay as they are, so the build still makes the
release's database, and the change is applied to that database by a scripted
stage. The RTL, model and testbench changes are patches under ``eco/`` that the
build applies to a copy below ``build/``. The copy is synthesized with the
release's synthesis script, and that netlist is the reference of the change.

The gate change is derived from the routed netlist of the release and the
reference netlist. Registers, clock gates, macro inputs and output ports are
matched by name, and their input cones are simulated on 256 random patterns of
shared register and port values with ``scan_en`` at 0. The cones whose values
differ belong to the changed registers. Their gates are taken from the
reference, and a net of the release that computes the same function is used
wherever one exists, from a driver that is not a register or an x1 cell where
there is a choice, and then the one nearest the register. A net of the release
that takes more than two new loads, or whose driver is a register or an x1 cell
more than 15 um away, drives them through a new buffer placed at that driver.
Gates of the release left without a load are removed. The edit list is
committed (``eco/``), and the build derives it again and stops when the two
differ. Simulation is no proof, so sign-off's equivalence check is what
proves the result equal to the reference.

The stage removes the fill, applies the edit list and places each new cell at
the mean position of its loads, with every cell of the release locked during
legalisation. It routes the changed nets globally with the route stage's own
settings, the clock trunk's layer range among them, and repairs slew and load
on those routes with a 20% margin, holding every net and cell of the release
that the change leaves alone, so that only new cells are sized and only
changed nets are buffered. One detailed route follows. On the extracted wires
up to two more rounds repair the changed nets with a 12% margin, because this
extraction reads slews about 9% under sign-off's, and then buffer any net that
misses a limit with no margin. The detailed router moves wires of untouched
nets to make way, and the release met every limit on this extraction, so such
a miss comes from the change. Cells of the release are held in every round.
The fill goes back, and the flow's final report and GDS stage writes the
result.

The sign-off configuration of a change includes the same locked limits, has
the release's modes, ports, macros, crossings and scan settings, and freezes
the following against the release's routed DEF: ports, pin shapes, pin order,
outline, clock tree and placement, so that no cell of the release moves. A
removed cell is named, with the reason, in that configuration.

10.2 Error-log change (release 1.1)
-----------------------------------

From release 1.1, an uncorrectable error stays in ``L1_LAST_ERROR`` and
``L2_LAST_ERROR`` until the main reset, and an uncorrectable error is logged
ahead of a corrected one in the same cycle (BPE interface specification,
section 6.2). The next state of 35 registers changes, listed in the following
table. ``l1_error_logged`` and ``l2_error_logged`` keep their next state,
because a held log is already logged.

=================================== ====== ==================================================
Registers                           Bits   New next state, outside the main reset
=================================== ====== ==================================================
``l1_error_node``                   11     Kept while held, else from the chosen lane
``l1_error_syndrome``               7      Kept while held, else from the chosen lane
``l1_error_uncorrectable``          1      Set while held, else from the chosen lane
``l2_error_node``                   8      As at level 1
``l2_error_syndrome``               7      As at level 1
``l2_error_uncorrectable``          1      As at level 1
=================================== ====== ==================================================

The chosen lane is lane 1 when it reports an error and either its error is
uncorrectable or lane 0 reports no uncorrectable error, and lane 0 otherwise.
Each level gets a hold term from its ``logged`` and ``uncorrectable`` registers
and the main reset, and two lane selects from the lanes' error reports. Each
register bit gets a new gate that chooses between the two lanes' fields and
its own output (AO222 or AO332, or OA332 with an inverter). The edit list adds
100 cells (72 gates and 28 buffers), removes the 120 gates and buffers of the
old lane choice, and changes the pins of 354 nets (ECO run record). The repair
of the stage added 86 buffers, so the change adds 186 cells in all, and no cell
of release 1.0 moved (run record of release 1.1).

10.3 Metal-only change on spare cells
-------------------------------------

From release 2.1 a change to a signed-off release is made in metal alone, as
after tape-out. No cell is added, removed, moved or resized, and the masks of
V5 to V8 and M6 to M9 stay those of the release, so the clock trunks on M5 to
M7 do not move. The RTL, model and testbench changes are patches under
``eco/``, and the reference netlist is synthesized from the patched copy as in
section 10.1.

``scripts/eco_spares.py`` derives the gate change from the routed netlist of
the release and the reference netlist. Registers that only the reference has
take spare flip-flops. A register whose next state differs keeps its own cell
and takes a new input cone. Each net of a new cone is taken from the release
where a net of the release computes the same function in the same clock
domain. Registered nets and nets off the SRAM-read and forwarding paths are
preferred, and a net with wires from V5 up is taken only where no other net has
the function or where the repair list names it. Every other gate of the reference is rebuilt from the kinds of the
spare clusters (section 11.1) by a small technology mapping that covers its
function and its complement with NAND, NOR, AND-OR, OR-AND, XOR and inverters,
an AND being an AND-OR whose third input stays on the tie net. Where a changed
register's input differs from the release's only for one value of a new
register, the release's input net is kept and the new case is added by a
product of release nets, which the script looks for on patterns that are
justified through the new register's path. Random patterns alone rarely
meet a wide decode such as a register address.

Each spare flip-flop joins a leaf net of its clock, and each micron of new
wire on a leaf added 0.7 to 1.5 ps of clock slew in the routed trials, against
the limit of 40 ps. The script therefore reads the worst clock slew at the
clock pins of every clock net of the release, as the release's clock report
writes it (``eco/eco2_clock_slews.txt``), adds 1.5 ps for each micron from a free spare
flip-flop to the leaf's nearest cell, and takes, among the pairs that stay
within 38 ps, the one nearest the register's cone. The flip-flop takes the
nearest ``scan_en`` leaf for its scan enable and the nearest link of a chain of
its clock domain for its scan input (section 11.4). The gates go to the
clusters nearest their drivers and loads, the x2 cells first. A new wire
longer than a spare cell can drive within the slew limit (18 um from an x2
cell, 3 um from an x1 cell) is split by spare buffers in the clusters along
its way, each nearer the far load than the wire's source, and a release net
whose new loads lie beyond its driver's reach reaches them through such
buffers too. A weak driver hands over to a buffer of its own cluster. The
buffers are the two BUFx2 of each cluster and its OA21x2 with A1 and B joined
and A2 left on the tie net, which serves only loads within its cluster, since
it drove a 17 um wire at 80 ps. Drivers that a routed trial found too slow
take a buffer for their new loads (``eco/eco2_repair.txt``, written by
``scripts/eco_slow_drivers.py``), or, where no buffer is left within 9 um, a
pair of inverting cells of one cluster, an x1 inverter ahead of an x2 cell.
The repair list also names clock leaves that take no spare flip-flop and nets
with wires from V5 up that may be tapped.
The script simulates the edited netlist of the release beside the reference on
4,096 patterns and stops if an endpoint differs. Simulation is no proof, so
sign-off's equivalence check proves the result.

The stage applies the edit list to the routed database of the release and
routes in scratch sessions in which every net that the change leaves alone is
held as special wiring, so that its wires and vias stay exactly as in the
release. A changed net that only gains pins (a tapped net, a clock leaf that
gains a spare flip-flop, a ``scan_en`` leaf) keeps its wires and vias and gets
the branches to its new pins. A net that loses a pin, and every new net, is
routed again on M2 to M5, and the generator refuses such a net if it had a wire
on a held layer. The changed nets are routed in three passes, each beside the
wiring of the passes before it: the clock leaves first, so that their branches
take the straightest tracks left between the held wires, then the other grown
nets, then the nets routed in full. The router may move an old wire of a grown
net to make room for a branch, and its wiring of the net is taken as it
stands. A grown net with wires from V5 up cannot be routed so, because the
router joins new pins to its upper wires, or, with those left out, joins its
lower pieces again. Its new pins are routed as a branch from its driver's pin,
while its old wiring and other pins stand as special wiring of a twin net,
which the router keeps a different net's spacing from. The net is written
back with every old wire and the branch. The changed nets' wiring is then
spliced into the release's DEF. The stage checks that every
other net, every component and every other DEF section equal the release's,
that every grown net still holds its wiring of the release from V5 up, that
the router left no violation, and which layers the new wires use. Markers
between a branch net and its own twin are set apart, since the two are one net
in the spliced layout, whose DRC must find no violation.
``scripts/mask_diff.py`` lists the mask layers whose shapes differ between the
GDS of the release and of the change.

The sign-off configuration of the change freezes ports, pin shapes, pin order,
outline, base layers (every cell and its place, fill included), the clock tree
(the used spare flip-flops excepted) and the held layers against the
release's routed DEF, and bounds the rerouted nets by the nets whose pins
change.

10.4 Readback-status change (release 2.1)
-----------------------------------------

From release 2.1, ``READBACK_STATUS[2]`` tells whether a readback's result
rests on an uncorrectable word (BPE interface specification, section 6.5). The
level-1 and level-2 pipelines give their readback result the dropped read of
lane 1, which is set where the pseudo-update's own read of the word was
uncorrectable and not replaced by forwarding. A level-1 or level-2 readback
never folds into lane 0, because it issues only beside another bank, so lane
0's read plays no part. The control unit loads the bit when it loads the
result's backlog and bitmap, with the enable of their clock gate but on the
free-running clock. The gated clock has three leaves, which read 30 to 35 ps
of clock slew in release 2.0, and a spare flip-flop on any of them would have
put it over 40 ps, as the first routed trials showed. The status snapshot
takes the bit with ``done``, so a write of ``READBACK_CMD`` hides it until the
new result arrives. The ring's status copy carries it to bit 2 of the register's read.

Three registers are new and take spare flip-flops (the result bit, its bit of
the snapshot and of the ring's copy), and the input of one register, bit 2 of
the ring's outgoing flit, keeps its net of release 2.0 with the new case added
by a product of two ring-domain nets. Level 2's valid is taken from the
BUFx6f that buffers its readback register in release 2.0, a net with one wire
on M6, since the register itself is of drive 1 and lies 8.3 um from the
nearest spare cell. The edit list uses 31 spare cells in 10 clusters, 15 of
them buffers that keep the new wires within the slew limit, and changes the
pins of 61 nets. No cell of release 2.0 is added, removed, moved or resized
(run record of the readback-status ECO, trial 28, and the release run of
commit 789ac3e).

10.5 Urgency change (release 2.2)
---------------------------------

From release 2.2 no grant restarts the wait of a readback or announcement
(section 1.3 and the BPE interface specification, section 6.4). The wait
counter of the control unit keeps running while any request waits, and a new
register, ``urgent``, is set when the counter reaches 64 cycles and stays set
while any request waits. The hold request to the intake, ``ps_urgent``, keeps
its release 2.1 term (the counter full, no urgent grant) and gains a second
one: urgent, with the request register empty or holding a scrub. Both terms
count only while an announcement is pending or a readback is ready to issue.
The intake's hold ends at every grant and whenever the request register is
empty, so the second term asks for it again in the cycle after. A readback that
waits only for the result of the one it replaced asks for nothing, so no slot
is freed for a scrub. The intake itself is unchanged.

The change is laid out on the routed database of release 2.1. Its gate change
was mapped by hand, because the generated lists of the first trials spread the
new cones over clusters 15 to 30 um from the control unit, and the wires of
their x1 cells missed the slew limit by up to 290 ps (run record of the urgency
ECO). ``eco/eco3_edits.tcl`` uses 15 spare cells, nine in cluster 4 beside the
wait counter, four in cluster 10 and two in cluster 3, and changes the pins of
34 nets. Release 2.1's hold term keeps its AND3 and takes the new condition at
the AND3's enable input. The counter's old enable keeps its other loads, and its six loads in the
counter move to the new enable. ``scripts/eco_spares.py --check`` simulates
release 2.1's netlist with the edits beside the netlist synthesized from the
patched RTL, the spare flip-flops of both changes standing for their
registers, and sign-off's equivalence check proves the result.

11. Spare cells
===============

11.1 Clusters
-------------

The layout holds spare cells for changes that are made in metal alone. They
stand in clusters on a regular grid over the standard-cell rows, so that a
change finds the kinds it most often needs close to the logic it mends. Every
cluster contains the cells in the following table, all RVT and of drive 1 or
2, with a tie cell whose net holds every input low. The outputs are left
unconnected.

============== ========= ===== =========================
Kind           Cell      Count Instance names
============== ========= ===== =========================
Inverter       INVx1     1     ``inv_0``
Inverter       INVx2     1     ``inv_1``
Buffer         BUFx2     2     ``buf_0``, ``buf_1``
NAND2          NAND2x1   1     ``nand2_0``
NAND2          NAND2x2   1     ``nand2_1``
NOR2           NOR2x1    1     ``nor2_0``
NOR2           NOR2x2    1     ``nor2_1``
AND-OR         AO21x1    1     ``ao21_0``
OR-AND         OA21x2    1     ``oa21_0``
XOR2           XOR2x1    1     ``xor2_0``
Scan flip-flop SDFHx1    1     ``sdfh_0``
Tie low        TIELOx1   1     ``tielo``
============== ========= ===== =========================

A cluster takes two abutting rows, 2.754 um wide. The lower row holds the
flip-flop, the AND-OR and OR-AND gates, NAND2x1 and both inverters, and the
upper row the rest. Instances, tie cells and tie nets
carry the prefix ``spare_`` and the cluster number, as in
``spare_c07_nand2_0``, ``spare_c07_tielo`` and ``spare_c07_low``. The clusters
are numbered from the south-west corner, west to east along each grid line and
then line by line to the north.

11.2 Count and grid
-------------------

The spare cells are about 1% of the placed standard cells, and at least 400.
Placement about doubles the cell count of the floorplan (section 5), so the
spare cell script asks for spare cells equal to 2% of the cells at the
floorplan. With
26,615 cells at the floorplan that is 532, or 45 clusters of 12.

The grid spans the core box. Its pitch starts above the one that shares the
row area among the clusters and shrinks by 2% until enough grid points fall on
rows, which the macro row leaves only in the band to the north and in the
centre gap. The pitch is never larger than 35.4 um, at which a site halfway
between four clusters lies 25 um from each. A rectangular grid of steps px
and py puts every site within sqrt(px^2 + py^2) / 2 of a grid point.

The grid and the spare share of the routed layout of release 2.0 (commit
ce14698, whose DEF ``make check-spares`` read) are given in the following
table. The grid is the one that the placement of commit 8bf0e64 first built.

====================================== ===================================
Figure                                 Value
====================================== ===================================
Grid steps                             17.32 um by 15.59 um
Grid lines                             2 in the band, 2 in the centre gap
Clusters                               48 (36 in the band, 12 in the gap)
Spare cells                            576, with 48 tie cells
Other placed standard cells            43,397
Spare share                            1.33%
Farthest placed cell from a cluster    11.9 um (grid 11.7 um)
====================================== ===================================

The farthest cell lies slightly beyond the grid figure because a cluster moves
off its grid point to clear taps and end caps. The clusters take 71.4 um2, or
0.4% of the core, and the floorplan's utilization rises from 50.5% at commit
d2a3c36 to 50.8%. ``make check-spares`` holds a placed or routed layout to the
count, the contents of every cluster, the ties, the open outputs and a reach
of 25 um. On the layout of a change it accepts the spare cells that the
change's edit list names, and still requires 400 unused ones within reach.

11.3 Placement
--------------

The clusters are placed FIXED on free row sites after the taps and end caps,
ahead of the power grid, whose global connection supplies them. Global and
detailed placement then work round them. The spare cells and tie nets are
under dont_touch, so buffer removal, the tie-cell repair and the timing and
design repairs leave them as they are.

11.4 Use in a change
--------------------

A change uses a spare cell by wiring alone. Each input that the change needs
is taken off the cluster's tie net and connected to its signal, and the output
is connected to its loads. Inputs that the change does not need stay on the
tie net. Only metal and via layers change, and the cells of the release keep
their places.

A spare flip-flop is not on the clock tree. Its clock pin is tied low with its
other inputs, so it draws no clock power, loads no tree net and plays no part
in the skew. A change that uses one connects its ``CLK`` to the nearest leaf
net of the tree, a net from a leaf buffer to register clock pins, which adds
0.45 fF (SS) to that net. The change's sign-off judges the skew and slew of
that leaf again.

A spare flip-flop is on no scan chain. The chains are stitched over every
scan flip-flop but the spares. Because the block is full scan, a change that
uses a spare flip-flop also splices it into the nearest chain in metal: its
``SI`` takes the net of the chain link that passes nearest, its ``Q`` drives
the next flip-flop's ``SI``, and its ``SE`` joins the nearest leaf of the
``scan_en`` tree. The change updates the chain file, so that the scan shift
simulation walks the new link.

Cell counts of the layout give the spare cells as a class of their own, apart
from the cells that the flow adds.

11.5 Sign-off
-------------

The sign-off command needs no entry for the spare cells. On the detailed-routed
database of commit 8bf0e64 (run record of the spare cells) its structure check
finds no constant output and no unread input, its equivalence and RTL checks
prove the netlist with the spares equal to the synthesized netlist and to the
RTL, and its constrained check finds no register clock pin without a clock.
The placed-design checks accept the 48 spare clock pins, which the timer lists
as unclocked, and fail on any other unclocked pin.

12. Status of figures
=====================

Figures in this document that name no run are derived from the plan, the
kit's Liberty and LEF views and the locked limits, and those that rest on
assumed cell counts, the first outline estimate or the typical-only macro views
are marked as estimates. Measured figures name the run that made them, those
of sections 1 to 9 being the fifth whole sign-off (commit f0423ea, SIGNOFF
PASS), those of section 10 the ECO's run record and those of section 11 the
run record of the spare cells, and are kept in the run records, the table of
runs and the figures that each recorded sign-off writes. The figures of
sections 1.1, 5, 6.6, 8, 9 and 11.2 that name release 2.0 come from its release
run (commit ce14698), the census of release 2.0 and the recovery run record,
and those of sections 10.3 and 10.4 from the run records of the
readback-status ECO and of release 2.1. Measured timing, power and IR drop rest on the typical-only
macro views, so they are estimates too.
