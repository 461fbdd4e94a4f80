.. ==============================================================================
.. integration.rst
.. Chip integration notes for the engine
.. ==============================================================================

======================
BPE integration notes
======================

1. Block in the switch
======================

The switch carries 16 engines, one for each 400 Gb/s egress slice. Each engine
is a hardened strip with a die of 316.170 um by 66.690 um and a core of
311.850 um by 62.370 um (BPE design specification, section 6.2) that lies between its slice's queue manager to the south and its
dequeue scheduler to the north. The register ring runs through the 16 engines
from west to east. The block uses M1 to M7 for signals and M8 and M9 for its
power grid, so no chip signal can pass over it.

2. Neighbours and pins
======================

The neighbours on each edge are given in the following table. The ports on each
edge, their counts and the usable edge lengths are given in the BPE design
specification, section 6.5.

===== =============================================== ==================================================
Edge  Neighbour                                       Signals
===== =============================================== ==================================================
South Queue manager                                   Event links, ``clk`` at mid-length, ``rst_n``
North Dequeue scheduler                               Update bus
West  Previous engine on the ring, or the ring master Ring input, ``ring_clk``, ``ring_rst_n``, scan
                                                      inputs
East  Next engine on the ring, or the ring master     Ring output, scan outputs
===== =============================================== ==================================================

The team's pin order file lists every signal pin with its edge, in order along
that edge, as the pins stand in the LEF view. The neighbours place their pins in
the same order, so that the links between the blocks need no crossings at the
boundary.

Every port is timed with a BUFx2_ASAP7_75t_R driver and a 4 fF load. A
neighbour that drives more weakly or loads a pin more heavily must be timed
flat with the block's netlist and parasitics.

3. Clocks
=========

The block's clocks are given in the following table.

============ ================================== ================= ========
Pin          Source                             Functional        Shift
============ ================================== ================= ========
``clk``      Main clock of the slice            800 MHz           100 MHz
``ring_clk`` Ring clock, shared by the engines  100 MHz           100 MHz
============ ================================== ================= ========

The two clocks are asynchronous inside the block, which assumes no phase or
ratio between them. Where the chip derives the ring clock from the source of
``clk``, it still delivers ``ring_clk`` itself at the block's pin, because the
ring ports are timed only against ``ring_clk``. Register commands complete only
while ``clk`` runs.

The ``clk`` tree inside the block has at most 350 ps of insertion delay and
80 ps of skew. The port budgets count from the mean arrival of the clock at the
block's registers, not from the clock pin. A boundary path at the chip
therefore includes the block's insertion delay, which the Liberty views carry.
The measured arrivals of the routed block are given in the following table
(fifth whole sign-off, commit f0423ea, with the long-life derates).

============ ====== ============= ============= ==========
Clock        Corner Mean (ps)     Latest (ps)   Skew (ps)
============ ====== ============= ============= ==========
``clk``      SS     320.7         340.1         48.6
``clk``      FF     173.5         187.6         32.2
``ring_clk`` SS     193.4         198.9         19.4
``ring_clk`` FF     106.5         108.7         10.3
============ ====== ============= ============= ==========

The latest arrival and the skew include the macro clock pins.

4. Event links and update bus
=============================

The event links are valid/ready links with one ready register behind both
ready pins. The queue manager holds a presented event until it transfers, and
no event transfers while ``rst_n`` is low. The update bus has no ready, and the
dequeue scheduler takes one update per lane and level in every cycle in which a
valid bit is high. The share of each port path outside the block is given in
the BPE design specification, section 9.3.

5. Register ring
================

5.1 Topology
------------

The ring master's output feeds the ``ring_in`` ports of engine 0, each engine's
``ring_out`` feeds the next engine's ``ring_in``, and engine 15's ``ring_out``
returns to the master. Every engine holds a flit for one ``ring_clk`` cycle, so
a lap through the 16 engines takes 16 cycles (160 ns) plus the master's
stages. A request is answered in the lap in which it is sent.

Each hop between engines is a register-to-register path on ``ring_clk``. The
engines are closed with 4 ns of the 10 ns period outside each ring port. The
chip checks each hop with the Liberty views, so that the output time of one
engine, the wire, the input time and setup of the next, and the ``ring_clk``
skew between the two fit in 10 ns.

5.2 Addressing
--------------

The master reaches the engine k positions downstream (engine 0 is the first)
by sending a read or write with hop count k. Each engine that passes a flit
decrements its hop count, and the target turns the request into a response
with hop count 0. The response then passes the remaining 15 - k engines and
reaches the master with hop count (k + 1) modulo 16, as in the following table.

====== ================== ==========================
Target Request hop count  Response hop at the master
====== ================== ==========================
0      0                  1
k      k                  k + 1
15     15                 0
====== ================== ==========================

The ``ID`` register of every engine reads 0x42504531 ("BPE1" in ASCII), which
lets the master find all 16 engines at start-up.

5.3 Commands and retry
----------------------

The writable registers are held in the main clock domain, and each write is
carried to that domain as a command. An engine takes one command at a time,
but commands to different engines may be in flight together. The master
handles a write response as follows (status bits in the BPE interface
specification, section 5.2):

- Bit 0 shows that the write was accepted. It takes effect within 8
  ``ring_clk`` cycles, and reads show its effect within another 24, so a read
  sent two laps (32 ``ring_clk`` cycles) after the accepted write returns the
  new value.
- Bit 1 shows that the write was refused because an earlier command is still in
  flight. The master reads ``CMD_STATUS`` in later laps until ``busy`` is 0 and
  then sends the write again.
- Bit 2 shows that the address is read-only or unmapped. The write is not sent
  again.

A node readback is started by a write of ``READBACK_CMD``. The master then
reads ``READBACK_STATUS`` until ``done`` is 1 and only then reads
``READBACK_BACKLOG`` and ``READBACK_BITMAP``.

5.4 Status copies
-----------------

Reads are answered from copies in the ring domain, which the main domain
refreshes. A value that changes in the main domain reaches the copies within 24
``ring_clk`` cycles (240 ns), so a counter read over the ring can be that old.

6. Resets
=========

6.1 Main reset and the queue manager
------------------------------------

The engine cannot rebuild the backlogs of its queues, so the queue manager must
be reset with it. One reset source drives ``rst_n`` and the queue manager's
reset of its queue state, and neither is reset alone. The sequence seen at the
pins is given in the BPE interface specification, section 7.1, and the chip
must also keep the following rules:

- ``clk`` runs while ``rst_n`` is low, and ``rst_n`` stays low for at least
  three rising edges of ``clk``. The flip-flops are reset synchronously behind a
  two-stage synchroniser, and a shorter pulse can be lost to metastability.
- The queue manager restarts with every queue empty and drops any event that it
  was presenting when the reset came.
- Ready rises about 131 ``clk`` cycles after ``rst_n`` rises (three edges to
  leave reset and 128 cycles of SRAM clear). The queue manager waits for ready.
- The engine sends no bus update for the nodes that the reset clears. The
  dequeue scheduler's node state must therefore be reset with the engine,
  before the first event is accepted, or it keeps selecting nodes that the
  reset has emptied.
- The ring keeps passing flits. A command in flight is aborted, which
  ``CMD_STATUS`` shows, and the ring master sends it again.

6.2 Ring reset
--------------

``ring_rst_n`` is synchronous to ``ring_clk`` and is timed like the ring ports.
Holding it low for one ``ring_clk`` edge is enough, while ``ring_clk`` runs. A
ring reset alone changes nothing on the event links, the update bus or the
main-domain registers. Flits presented while it is low are dropped and not passed on, so a
reset shared by the 16 engines loses every flit on the ring. The ring master
then treats every outstanding request as lost and sends it again. A new command
can be issued within 24 ``ring_clk`` cycles of the end of the reset.

7. Scan
=======

The block has nine scan chains, from ``scan_in[8:0]`` on the west edge to
``scan_out[8:0]`` on the east edge. Chains 0 to 7 hold the ``clk`` flip-flops
and chain 8 the ``ring_clk`` flip-flops. The modes are the following:

- In shift, ``scan_en`` is high and both clocks run at 100 MHz from their pins.
  The clock gates pass the clock while ``scan_en`` is high, so every chain
  shifts.
- In functional operation and capture, ``scan_en`` is low.

A capture cycle pulses one domain's clock only, because the paths between the
domains are timed as bounded crossings and not for capture. The scan flip-flops
have an inverting scan output, so a chain can invert the data that it shifts.
The chain order and the inversions are read from the routed netlist. The
routed block has 6,378 flip-flops. Chains 0 to 7 hold 752 or 753 of them each
and shift in about 7.5 us at 100 MHz, and chain 8 holds 358.

8. Power
========

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's grid, which
run north to south over the full height. The chip connects to every strap from
above M9. The block has one supply at 0.7 V nominal (0.63 V at SS and 0.77 V at
FF), with no switched or retained domain.

The block's static drop is judged against 2% of the supply per rail, fed at
its M9 pins. The chip's drop from the bumps to those pins adds to it, and the
sharing of one budget between the two levels is given in the BPE design
specification, section 7.3. The power that the grid is sized for, including the
stated macro power, is given in section 7.2 of that document. The routed block
draws 57.2 mW in the sustained workload run, 46.3 mW of it in the macros, and
its worst static drop is 0.85% of the supply (fifth whole sign-off, commit
f0423ea). The macro power rests on their typical views and the stated figures,
so it is an estimate.

9. Hand-off views
=================

``make views`` writes the hand-off views of the routed block into
``build/views/``. Every view is made from the routed database or from the files
that the flow writes with it, and the block's own constraints. The
place-and-route tool writes the abstract, the parasitics and the timing models
(Tool notes, section 3.5), and OpenROAD then reads each of them back. A view is
written again only when the content of its inputs changes, and the target fails
when a step or a read-back check fails.

The views, how each is made, its corner and its read-back check are given in
the following table.

======================= ================================================ ==================== ================================================
File                    Made by                                          Corner               Read-back check
======================= ================================================ ==================== ================================================
``bpe.gds``             Copy of the final GDS, with the kit's cells      All                  None of its own. Sign-off's DRC and LVS read
                        merged                                                                the same file.
``bpe.v``               Copy of the final netlist, with the scan chains  All                  None of its own. ``make equiv-final`` checks
                        stitched                                                              the same file.
``bpe.lef``             ``write_abstract_lef -bloat_occupied_layers``    All                  545 signal pins, ``VDD`` and ``VSS`` on M9
                                                                                              alone, obstructions on M1 to M9, outline
                                                                                              316.17 x 66.69 um
``bpe_slow.lib``        ``write_timing_model``, with the SS libraries    SS, 0.63 V, 100 C    Same pins as the LEF. Clock to ``deq_ready``,
                        alone loaded                                                          and setup and hold at ``deq_flag``, timed
                                                                                              through a small top that holds the block
``bpe_typical.lib``     As above, with the TT libraries                  TT, 0.70 V, 25 C     As above
``bpe_fast.lib``        As above, with the FF libraries                  FF, 0.77 V, 0 C      As above
``bpe_SS.spef``,        ``extract_parasitics`` with the kit's extraction SS, TT, FF           Net count equal to the routed signal nets of
``bpe_TT.spef``,        rules                                                                 the DEF. Every driver with a load is annotated.
``bpe_FF.spef``
``bpe_func.sdc``,       Copies of the committed constraints              ``func``, ``shift``  None of their own. Sign-off's timing reads the
``bpe_shift.sdc``,                                                                            same files.
``long_life.tcl``
======================= ================================================ ==================== ================================================

The GDS has no layout for the fakeregfile macros, which stand as empty cells
of their LEF size, so their layout is supplied at chip assembly. The abstract
closes every layer that the block uses over the whole outline, so no chip
signal passes over it, and the supply pins are the 15 ``VDD`` and 15 ``VSS``
straps on M9. It also closes the cells' Vt implant layers and carries no
antenna data.

The kit has one set of extraction rules, so the three SPEF files hold the same
extraction. They are named by corner so that the chip reads each with its own
Liberty.

Each Liberty view is written in a session that has only its own corner
loaded, because a view written with several corners loaded can take the slow
clock-to-output at the fast corner too. The views model the functional mode
(``scan_en`` held low), and each one is written from a copy of
``bpe_func.sdc`` without its ``set_driving_cell`` line, because the timing model
would otherwise count the driver of the clock port into every arc. The setup
and hold constraints at the inputs include the long-life derates of the block's
constraints. The clock-to-output, combinational and clock latency arcs do not,
so the chip's own cell derates, applied to the block, complete them. The
macros have a typical view only, so every figure of the SS and FF views is an
estimate.

The constraints are given as the block uses them. ``bpe_func.sdc`` and
``bpe_shift.sdc`` read ``long_life.tcl`` from their own folder, and the
integrator must supply the following:

- The ``at_mean_arrival`` procedure that the sign-off tool provides for SDC files, which
  places the port delays at the mean clock arrival at the block's registers.
  Where it is not available, the port delays can be set against ``clk`` and
  ``ring_clk`` with the block's insertion delay from the Liberty views added.
- The driver and load of each port as the neighbours give them, in place of the
  ``BUFx2_ASAP7_75t_R`` driver and 4 fF load (section 2).
- ``::clock_tree_built`` set to 1 before the files are read, once the block's
  clock tree is in the timed design.

A report of the aged slack and of the clock wire length by layer goes with the
views, together with the team's pin order file.
