.. ==============================================================================
.. interface.rst
.. Ports, registers and ordering rules of the engine
.. ==============================================================================

==============================
BPE interface specification
==============================

1. Overview
===========

The backlog propagation engine (``bpe``) keeps the byte backlog and the active
state of every scheduling node above the 16,384 egress queues of one slice. The
queue manager presents one enqueue and one dequeue event per cycle on two
valid/ready links. The engine applies each event to the five ancestors of its
queue and reports every node update on the update bus to the dequeue scheduler.
A register ring on its own clock reaches the control and status registers.

This document gives everything that is seen at the ports and registers, with
the outcome wherever two requests can meet on one node or resource. The
architecture, floorplan and timing budgets are in the BPE design specification.

2. Ports
========

2.1 Port list
-------------

The ports are listed in the following table. Every port is timed against the
clock in the last column, and every output is driven from a register except
``enq_ready`` and ``deq_ready``, which ``rst_n`` also gates.

==================== === ===== ============ ===============================================
Port                 Dir Width Clock        Function
==================== === ===== ============ ===============================================
``clk``              in  1     none         Main clock, 800 MHz
``rst_n``            in  1     none         Main reset, active low, asserted asynchronously
``enq_valid``        in  1     ``clk``      Enqueue event present
``enq_qid``          in  14    ``clk``      Queue id
``enq_len``          in  14    ``clk``      Bytes added to the queue
``enq_flag``         in  1     ``clk``      The queue went from empty to nonempty
``enq_ready``        out 1     ``clk``      Enqueue event accepted at this edge if valid
``deq_valid``        in  1     ``clk``      Dequeue event present
``deq_qid``          in  14    ``clk``      Queue id
``deq_len``          in  14    ``clk``      Bytes removed from the queue
``deq_flag``         in  1     ``clk``      The queue went from nonempty to empty
``deq_ready``        out 1     ``clk``      Dequeue event accepted at this edge if valid
``upd_l<L>_valid``   out 2     ``clk``      Update on lane 0 (bit 0) and lane 1 (bit 1)
``upd_l<L>_node``    out 2N    ``clk``      Node id of each lane, lane 1 in the upper half
``upd_l<L>_active``  out 2     ``clk``      Node active after the update
``upd_l<L>_backlog`` out 56    ``clk``      Backlog after the update, lane 1 in bits 55:28
``ring_clk``         in  1     none         Register ring clock, 100 MHz
``ring_rst_n``       in  1     ``ring_clk`` Ring reset, active low, synchronous
``ring_in_valid``    in  1     ``ring_clk`` Flit present on the ring input
``ring_in_data``     in  48    ``ring_clk`` Ring input flit
``ring_out_valid``   out 1     ``ring_clk`` Flit present on the ring output
``ring_out_data``    out 48    ``ring_clk`` Ring output flit
``scan_en``          in  1     both         Scan shift enable
``scan_in``          in  9     both         Scan chain inputs
``scan_out``         out 9     both         Scan chain outputs
==================== === ===== ============ ===============================================

The node id width N of ``upd_l<L>_node`` is 11, 8, 6, 4 and 2 bits for levels
1 to 5, so the bus has 362 outputs.

2.2 Node ids
------------

Every node id is a prefix of the queue id. The parent's bitmap holds one bit for
each child, at the child index given in the following table.

=========== ======= =========== =========== ======= ==========
Level Nodes Node id Child index Bitmap bits Storage
=========== ======= =========== =========== ======= ==========
1           2,048   qid[13:3]   qid[2:0]    8       SRAM
2           256     qid[13:6]   qid[5:3]    8       SRAM
3           64      qid[13:8]   qid[7:6]    4       flip-flops
4           16      qid[13:10]  qid[9:8]    4       flip-flops
5           4       qid[13:12]  qid[11:10]  4       flip-flops
=========== ======= =========== =========== ======= ==========

3. Event links
==============

3.1 Transfers
-------------

An event transfers at a rising edge of ``clk`` at which its link's valid and
ready are both high. A presented event must be held, fields unchanged, until it
transfers. ``enq_ready`` and ``deq_ready`` always have the same value: one ready
register drives both. Ready is high in cycle n + 1 when, after edge n, each
link's two-entry buffer holds at most one event, the SRAM clear has finished,
and no pseudo-update is taking a slot (section 6.4). No event transfers while ``rst_n`` is low, because ``rst_n``
gates both ready outputs directly.

3.2 Node state and event effect
-------------------------------

Every node holds a 28-bit backlog and a bitmap. A node is active when its bitmap
is not zero. After a main reset every backlog and bitmap is zero.

An enqueue event adds ``enq_len`` to the backlog of each of the five ancestors
of ``enq_qid``. With ``enq_flag`` set, it also sets the queue's bit in its
level-1 node's bitmap. A dequeue event subtracts ``deq_len`` from each ancestor,
and with ``deq_flag`` set it clears the queue's bit. A bitmap at levels 2 to 5
changes only when a child's active state changes: the parent's bit for that
child then takes the child's new active state.

A backlog saturates at 0 and at 2^28 - 1. Each saturated node update counts
once in ``SAT_UNDERFLOW`` or ``SAT_OVERFLOW``. A saturation means that the queue
manager and the engine disagree, and the engine does not correct it.

3.3 Order
---------

Events are applied in the order in which they were first presented, where an
event is first presented in the first cycle in which its valid is high. Events
first presented in the same cycle are applied enqueue first. The buffers hold
this order across cycles in which ready is low.

3.4 Groups, merges and splits
-----------------------------

In every cycle the oldest buffered event and, where it qualifies, the next one
form a group, which is loaded into the issue register at the end of that cycle.
An event is buffered from the edge that accepts it, so it issues one edge after
acceptance at the earliest. The second event joins the group only when it is the
other link's buffered head and is next in the order. The outcome for each kind of group is given in the
following table.

==================================================== ==========================================================
Group                                                Outcome
==================================================== ==========================================================
Both events on one level-1 node                      Merged: one update on lane 0 with delta enqueue length
                                                     minus dequeue length, and both bitmap operations applied
                                                     in the group's order (a later operation on the same bit
                                                     wins). Lane 1 is idle at every level.
Level-1 nodes differ but share a level-1 bank        Split: the older event issues alone, and the newer one
(equal qid[6:3]), or level-2 nodes differ but share  issues alone in the next cycle.
a level-2 bank (equal qid[8:6])
Any other pair                                       The enqueue issues on lane 0 and the dequeue on lane 1.
A lone event                                         Issues on lane 0.
==================================================== ==========================================================

Two lanes of one group meet at the lowest level at which their node ids are
equal. From that level upward one combined update on lane 0 applies the sum of
both deltas and both carries into the node's bitmap, and lane 1 is idle on the
bus. The saturation of a merged or combined update acts on the net result. The
order of the two events inside a group is therefore seen only when both act on
one bit, and the final backlog of every node equals that of applying the events
one at a time, except where a backlog saturates.

3.5 Throughput and latency
--------------------------

A pair on different banks issues every cycle, so 2.0 events per cycle are
accepted. Uniformly random queue ids on both links split 344 of 2,048 pairs,
which gives 1.71 events per cycle. An event accepted at the edge that ends
cycle 0 and issued at edge 1 puts its level-L update on the bus in cycle
L + 5, so level 5 appears in cycle 10. The latency of an event is the number of
the first cycle in which its level-5 update is on the bus, counted from the
accepting cycle as cycle 0. It is 10 without bank conflicts. Two splits in a row
can delay an event by further cycles.

4. Update bus
=============

Each level L has two lanes. In every cycle in which ``upd_l<L>_valid[i]`` is
high, lane i reports one node update at level L: the node id, its active state
and its backlog after the update. At level 5 the active bit is also zero while
the port is disabled in ``PORT_ENABLE``. While a lane's valid is low, its node,
active and backlog fields hold their last values, and after a main reset they
are zero.

Every event issued on a lane produces one update at each level on that lane,
whether or not the backlog or bitmap changed. Lane 1 stops below the level at
which it meets lane 0, and lane 0 reports the combined update from there. A merged pair produces one update at every level, on lane 0.
Scrub and readback produce no bus update. A port-enable announcement produces
one level-5 update of its port on lane 1, or on lane 0 when it is folded
(section 6.6).

Updates of one node appear in the order of the events that caused them, and the
bus has no ready.

5. Register ring
================

5.1 Flits
---------

The ring passes a 48-bit flit through each of the 16 engines of the switch, one
``ring_clk`` cycle per engine. The flit fields are given in the following table.

===== ===== =======================================
Bits  Field Meaning
===== ===== =======================================
47:46 op    0 idle, 1 read, 2 write, 3 response
45:42 hop   Engines still to pass before the target
41:32 addr  Register address (word address)
31:0  data  Write data, read data or write status
===== ===== =======================================

5.2 Hop
-------

A flit on ``ring_in`` at one ``ring_clk`` edge appears on ``ring_out`` at the
next edge. A read or write with hop count zero is performed by this engine and
leaves as a response with the same hop count and address. Every other valid flit,
responses and idle flits included, leaves with its hop count decremented
modulo 16 and the rest unchanged. A read response carries the register's value.
A write response carries a status in data bits 2:0: bit 0 is set when the write
was accepted, bit 1 when it was refused because an earlier command is still in
flight, and bit 2 alone when the address is read-only or unmapped, whether or
not a command is in flight. Other data bits are zero. Reads of unmapped
addresses return zero. A refused write changes nothing, and the command in
flight completes with its own address and data, so a ring master that sees bit 1
sends the write again.

While ``ring_rst_n`` is low, at a ``ring_clk`` edge every ring register but the
status copy is cleared, ``ring_out_valid`` falls at that edge, and the flit
presented at that edge is dropped. The status copy is kept, so reads of
main-domain registers stay correct across a ring reset, the first read after it
included. Before the first copy
after power-up, at most 24 ``ring_clk`` cycles, those reads are undefined. A flit presented at the first edge after ``ring_rst_n`` rises
is handled, provided that ``clk`` runs as the BPE integration notes, section 3,
require.

5.3 Commands and status copies
------------------------------

Registers marked *main* in the register map are held in the main clock domain.
A write to one of them is accepted only while no earlier command is in flight
(``CMD_STATUS.busy`` is zero). It then crosses to the main domain as a command
and takes effect there within 8 ``ring_clk`` cycles, and ``CMD_STATUS.busy``
clears within 8 ``ring_clk`` cycles of the accepted write while ``clk`` runs. Reads of every register are
answered in the same pass from a copy in the ring domain, which the main domain
refreshes as one snapshot, so registers read from one copy agree with each
other. A value that changes in the main domain is seen by ring reads within
24 ``ring_clk`` cycles.

A command that reaches the main domain while it is in reset is reported as
aborted and has no effect. A command applied just before the reset reports
success, and the reset then clears its effect. A command in flight when the ring domain resets either
completes or is aborted, and the ring can issue the next command within 24
``ring_clk`` cycles of the end of its reset. The figures of this section in
``ring_clk`` cycles hold while ``clk`` runs as the BPE integration notes,
section 3, require.

5.4 Register map
----------------

The registers are listed in the following table. Bits outside the listed
fields read as zero. Counters are 16 bits wide,
saturate at 65,535 and are cleared by the main reset. The error logs are also
cleared by the main reset, and from release 1.1 on they hold an uncorrectable
error until then (section 6.2).

============ ==================== ====== ==== ========== ==============================================================
Address Name Access Domain Reset  Fields
============ ==================== ====== ==== ========== ==============================================================
0x000        ``ID``               R      ring 0x42504531 Engine identifier
0x001        ``CMD_STATUS``       R      ring 0          [0] busy, [1] the last command was aborted
0x010        ``PORT_ENABLE``      RW     main 0xF        [3:0] enable of ports 0 to 3
0x011        ``SCRUB_CTRL``       RW     main 0          [0] enable, [31:16] interval in ``clk`` cycles
0x012        ``INJECT_CTRL``      RW     main 0          [0] armed, [1] level (0 for level 1, 1 for level 2)
0x013        ``INJECT_MASK_LO``   RW     main 0          [31:0] codeword bits 31:0 to invert
0x014        ``INJECT_MASK_HI``   RW     main 0          [10:0] codeword bits 42:32 to invert
0x015        ``READBACK_CMD``     RW     main 0          [2:0] level 1 to 5, [26:16] node id, read back as written. A write starts a readback
0x016        ``READBACK_STATUS``  R      main 0          [0] done, [1] pending, [2] uncorrectable (from release 2.1)
0x017        ``READBACK_BACKLOG`` R      main 0          [27:0] backlog
0x018        ``READBACK_BITMAP``  R      main 0          [7:0] bitmap
0x020        ``L1_CORRECTED``     R      main 0          Corrected single-bit errors at level 1
0x021        ``L1_UNCORRECTABLE`` R      main 0          Detected uncorrectable errors at level 1
0x022        ``L1_LAST_ERROR``    R      main 0          [31] logged, [30] uncorrectable, [18:8] node, [6:0] syndrome
0x024        ``L2_CORRECTED``     R      main 0          As at level 1
0x025        ``L2_UNCORRECTABLE`` R      main 0          As at level 1
0x026        ``L2_LAST_ERROR``    R      main 0          [31] logged, [30] uncorrectable, [15:8] node, [6:0] syndrome
0x028        ``SAT_UNDERFLOW``    R      main 0          Node updates saturated at zero
0x029        ``SAT_OVERFLOW``     R      main 0          Node updates saturated at 2^28 - 1
0x02A        ``SCRUB_PASSES``     R      main 0          Completed scrub passes over every level-1 and level-2 node
============ ==================== ====== ==== ========== ==============================================================

6. Storage protection and pseudo-updates
========================================

6.1 Codeword
------------

Each level-1 and level-2 node is stored as one 43-bit extended Hamming codeword
in its own SRAM word. The data bits are the backlog in data bits 27:0 and the
bitmap in data bits 35:28. Codeword bit 0 is the overall parity, codeword bits
1, 2, 4, 8, 16 and 32 are the check bits, and data bits 0 to 35 fill the other
positions from bit 3 upward in order. Check bit 2^k makes the parity of every
position whose index has bit k set even, and bit 0 makes the parity of all 43 bits
even, so a word of zeros is a valid codeword.

The syndrome is seven bits: bits 5:0 are the index of the flipped position,
recomputed from the word, and bit 6 is set when the overall parity is odd. A
nonzero syndrome with bit 6 set and an index below 43 is a single-bit error,
which is corrected. Any other nonzero syndrome is uncorrectable.

6.2 Error checking and logging
------------------------------

Every read of a level-1 or level-2 word by an update or pseudo-update is
checked, including a read whose data is then replaced by forwarding. Each
error counts once in its level's counter. The update writes back a freshly
encoded word, so a corrected error does not reappear.

Each level logs one error with its node and syndrome in ``L1_LAST_ERROR`` or
``L2_LAST_ERROR``. The log follows these rules from release 1.1 on:

- Once the log holds an uncorrectable error (``logged`` and ``uncorrectable``
  set), it keeps that error until the main reset. Later errors of either kind
  are still counted but are not logged.
- Until then, each error is logged over the one before. When both lanes report
  an error at the level in one cycle, an uncorrectable error is logged ahead of
  a corrected one, and of two errors of one kind lane 1's is logged.

An uncorrectable word is rewritten by its next event update, so the log is then
the only record of the node that lost its backlog. Release 1.0 logs the last
error of either kind. A later error there overwrites an uncorrectable one, and
of two errors in one cycle lane 1's is logged.

An uncorrectable word cannot say which children are active, so an event update
that uses it fails active. It takes the backlog bits as read, sets every bit of
the bitmap, applies its own bitmap operations to that, reports the node active
and carries a set to the parent. Every queue below the node therefore stays
reachable by the scheduler, at the cost of visits to children that are empty. A
bitmap bit clears again only through that child's own empty transition, so the
bitmap is exact again once every child has emptied once. The backlog is not
recovered. A main reset, with the queue manager and the scheduler, restores
exact state.

A pseudo-update that uses an uncorrectable word writes nothing back and is not
forwarded to later updates, because it cannot carry to the parent. The word
keeps its error, and the next event update of the node fails active as above.
Each of these reads counts in the error counter. A read whose data is replaced
by forwarding is counted and logged but changes nothing else.

6.3 Error injection
-------------------

With ``INJECT_CTRL.armed`` set, the next write of a node at the level that
``INJECT_CTRL.level`` selects stores its codeword with the bits of the mask
inverted. The armed bit then clears itself. When both lanes write that level in
one cycle, lane 0 takes the injection. Writes of the SRAM clear are never
injected.

6.4 Pseudo-updates
------------------

Scrub, node readback and port-enable announcements use pseudo-updates. A
pseudo-update has a zero delta and no bitmap operation, targets one node at one
level, and issues on lane 1 in a cycle in which lane 1 is free and, at levels 1
and 2, its bank differs from lane 0's. It is forwarded like an event, so its
write-back never overwrites a newer value. When lane 0's event meets its node at
its level, it is folded into lane 0's update.

When several are due, an announcement goes first, then a readback, then a
scrub, and announcements go in port order. A wait counter runs while any
readback or announcement waits, and no grant restarts it. When it reaches 64
cycles, readbacks and announcements turn urgent, those that arrive later
included, until none waits. From the second cycle after that, the ready
register is held low until the buffers have drained, and the urgent requests
issue one after another in the order above. The first issues within three cycles of the first cycle in which
ready is held low, and each of the others within five cycles of the one before,
counting only the cycles in which the buffers alone would let ready rise and no
command takes effect. A request waits until the cycle in which it issues, that
cycle included. A request that takes a free slot in the cycle in which it turns
urgent holds nothing, and the hold for the others then starts in the third
cycle after that slot. A readback written while the readback that it replaces
is still in the pipeline waits for that one's result, and asks for no hold
meanwhile, the counter's 64th cycle included, before these bounds apply to it. While requests stay urgent past
the counter's next 64 cycles, the counter asks for one more held cycle then. Ready may rise again in the cycle at the end of
which an urgent request issues, because an event accepted at that edge issues
one edge later at the earliest. One cycle of low ready is not enough when every
pair splits on the pseudo-update's own level-1 bank, because the newer half of
each split keeps lane 1 busy. In releases 2.0 and 2.1 every grant of a readback
or announcement restarts the wait of the others, so each of several waiting
requests waits 64 cycles more than the one before it. Scrub never takes a slot, so at 2.0
events per cycle it stops.

6.5 Readback
------------

A write of ``READBACK_CMD`` clears ``done``, sets ``pending``, and reads the
node once its pseudo-update issues. The result is the node's backlog and bitmap
after every update issued before the readback and after the update that it is
folded into. ``done`` then sets and ``pending`` clears. A write of
``READBACK_CMD`` while a readback is pending replaces it. The replacement of a
readback that has not yet issued keeps its wait toward the 64 cycles of
section 6.4, and the replacement of one that has issued starts its own. A
write that takes effect in the cycle in which the replaced readback issues does
both: it keeps the wait and waits for that readback's result. A level outside 1 to 5
completes at once with ``done`` set and a zero result, and node-id bits above
the level's width are ignored. A readback of a word with an uncorrectable error
returns its data bits as read. Bits of the bitmap above
the level's child count read as zero.

From release 2.1, ``READBACK_STATUS.uncorrectable`` tells the ring that the
result is not the node's state. It is set with ``done`` when the result rests on
a level-1 or level-2 word that its check found uncorrectable. Where forwarding
replaced the read data, the result is the forwarded value and the bit stays
clear, whatever the word held. A readback folded into lane 0's event update
takes the bit from that update's read. A write of ``READBACK_CMD`` and the main
reset clear the bit. It reads zero for levels 3 to 5 and for a level outside 1
to 5. The readback's read is counted and logged as in section 6.2 whether or
not its result is used. In release 2.0, bit 2 reads zero, and a result read
from an uncorrectable word looks like any other.

The outcomes where a readback meets other requests on its node in one cycle, or
in the cycles that its pseudo-update spends in the pipeline, are given in the
following table.

============================================== =====================================================================
Meeting                                        Result and ``uncorrectable``
============================================== =====================================================================
Event update of the node issued earlier and    The forwarded value, bit clear
still in the pipeline
Event update of the node in the same group     Folded into lane 0's update at levels 3 to 5 only, bit zero. At
                                               levels 1 and 2 the pseudo-update's bank differs from lane 0's, so
                                               the two never share a group
Event update of the node issued later          The result is the node before the event. On an uncorrectable word
                                               the bit is set, and the readback is not forwarded, so the event
                                               reads the word again and fails active
Scrub of the node                              Scrub and readback both use lane 1 and never issue together. After
                                               a scrub that corrected the word the result is correct and the bit
                                               clear. A scrub of an uncorrectable word writes nothing, so a later
                                               readback reads the same word and sets the bit
Armed error injection at the level             The injection may take the readback's own write. The result and
                                               the bit follow the word as read, and the injected error appears at
                                               the next read of the node
Write of ``READBACK_CMD``                      Replaces the readback, clears ``done`` and the bit, and the
                                               replaced result is discarded with its bit
Main reset                                     Clears the bit, ``done`` and ``pending``. A readback written in the
                                               first cycle after the reset runs as usual
Ring reset                                     No effect on the bit, which the ring reads through its status copy
============================================== =====================================================================

6.6 Port enables and announcements
----------------------------------

A disabled port keeps its backlog and bitmap, and its level-5 active bit reads
as zero on the bus. A write of ``PORT_ENABLE`` that changes a port's enable
produces one level-5 bus update for that port, showing its backlog and its
active bit under the new enable. When the announcement is folded into an
event's update of that port, that update is the announcement. A second change of
the same port while its announcement is still pending adds no second one. Bus updates of the
other events already show the new enable from the cycle after the command takes
effect, so an update near that cycle may show either value.

6.7 Scrub
---------

With ``SCRUB_CTRL.enable`` set, a scrub pseudo-update of the next node falls due
``SCRUB_CTRL.interval`` cycles after the previous one issued, and an interval
below 2 acts as 2. Scrub walks level-1
nodes 0 to 2,047 and then level-2 nodes 0 to 255, and ``SCRUB_PASSES`` counts
each completed walk. After a main reset the walk starts again at level-1 node
0. The first scrub falls due when scrub is enabled. Clearing the enable keeps the
walk's place. A scrub reads, corrects and rewrites its node's word.

The scrub rate follows from the free lane-1 slots. With uniformly random queue
ids on both links every cycle and an interval of 1, about one scrub issues in
each split, 0.14 per cycle, so a walk of the 2,304 words takes about 16,000
cycles (20 us). At an
interval of 64 the rate is about 0.015 per cycle. These rates are estimates
from the slot count of the BPE design specification, section 3.2, and no run
has measured them.

7. Resets
=========

7.1 Main reset
--------------

``rst_n`` may fall at any time. Both ready outputs fall with it. At most three
``clk`` edges later the main domain is in reset, which it holds while ``rst_n`` is low.
A main reset clears every node, the update bus, the counters and logs, and the
main-domain registers to their reset values, and aborts any command in flight.
After ``rst_n`` rises, the main domain leaves reset within three edges, writes a
zero codeword to every SRAM word in 128 cycles, and then raises ready. The first
event presented after ready rises is accepted at that edge. Pseudo-updates
requested during the clear issue once it has ended, in the cycle before ready
rises at the earliest.

The engine cannot rebuild the backlogs, so the queue manager must be reset with
it. The reset also sends no bus update for the nodes that it clears, so the
dequeue scheduler's node state must be reset with the engine as well, before
the first event is accepted. From the edge at which the main domain enters
reset until ready rises, the bus carries no update. After that only events and
the announcements of port-enable writes put updates on it, so a scheduler reset
with the engine sees updates of changed nodes alone. The ring keeps passing flits during a main reset.

7.2 Ring reset
--------------

``ring_rst_n`` acts at ``ring_clk`` edges on every ring-domain register, as in
section 5.2. A ring reset alone changes nothing on the event links, the update
bus or the main-domain registers. The main domain needs neither ``ring_clk``
nor a ring reset, and while the ring is idle its registers keep their reset
values.

8. Scan
=======

``scan_en`` high shifts nine chains from ``scan_in`` to ``scan_out``. Chains 0
to 7 hold the ``clk`` flip-flops and chain 8 the ``ring_clk`` flip-flops, and
both clocks run at 100 MHz while shifting. ``scan_en`` must be low in functional
operation.
