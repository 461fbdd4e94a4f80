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

The two clocks are asynchronous inside the block, which assumes no phase
between them. In functional operation ``clk`` runs at four or more times the
frequency of ``ring_clk`` whenever it runs, and it runs at every ring reset and
for one ``ring_clk`` cycle after it. The figures in ``ring_clk`` cycles rely on
this. Where the chip derives the ring clock from the source of
``clk``, it still delivers ``ring_clk`` itself at the block's pin, because the
ring ports are timed only against ``ring_clk``. Register commands complete only
while ``clk`` runs.

The ``clk`` tree inside the block has at most 350 ps of insertion delay and
80 ps of skew. The port budgets count from the mean arrival of the clock at the
block's registers, not from the clock pin. A boundary path at the chip
therefore includes the block's insertion delay, which the Liberty views carry.
The measured arrivals of the routed block are given in the following table,
for release 1.0 (fifth whole sign-off, commit f0423ea), on whose layout
release 1.1 is an ECO, and for release 2.0 (release run, commit ce14698). The mean comes from
the sign-off clock check, with the long-life derates, and the latest arrival
and the skew from the clock report of that run, without derates.

============ ====== ======= ============= ============= ==========
Clock        Corner Release Mean (ps)     Latest (ps)   Skew (ps)
============ ====== ======= ============= ============= ==========
``clk``      SS     1.0     320.7         340.1         48.6
``clk``      FF     1.0     173.5         187.6         32.2
``ring_clk`` SS     1.0     193.4         198.9         19.4
``ring_clk`` FF     1.0     106.5         108.7         10.3
``clk``      SS     2.0     260.1         273.7         39.4
``clk``      FF     2.0     149.9         157.3         19.5
``ring_clk`` SS     2.0     243.3         248.1         19.9
``ring_clk`` FF     2.0     153.2         156.1         14.1
============ ====== ======= ============= ============= ==========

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
reads ``READBACK_STATUS``, from two laps (32 ``ring_clk`` cycles) after the
accepted write, until ``done`` is 1, and only then reads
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
Holding it low for one ``ring_clk`` edge is enough, while ``ring_clk`` runs and
``clk`` runs as section 3 requires. A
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
routed block of the fifth whole sign-off (commit f0423ea) has 6,378
flip-flops. Chains 0 to 7 hold 752 or 753 of them each
and shift in about 7.5 us at 100 MHz, and chain 8 holds 358.

From commit 8bf0e64 the block also holds 48 spare flip-flops for metal-only
changes (BPE design specification, section 11). Their clock, data, scan input
and scan enable are tied low, so they are on no chain and the test program
neither loads nor observes them.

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
so it and the static drop are estimates.

9. Hand-off set
===============

9.1 Files
---------

``make handoff`` gathers the hand-off set of the routed block into
``build/handoff/``. The set of release 1.1, the error-log ECO's database (BPE
design specification, section 10.2), is built from a clean checkout of commit
c57af60. Release 2.0 keeps the ports, pin shapes, pin order and outline of
release 1.1, so its abstract and pin order are the same, and its database,
GDS, netlist, SPEF, timing views and aging report differ. Its set is built
from a clean checkout of commit ce14698, the signed-off release, and passed
every check of this section (run record of release 2.0). From release 2.1,
``make handoff`` gathers the set of the metal-only ECO database (BPE design
specification, section 10.3) and adds ``masks.txt``, the mask layers whose
shapes differ from release 2.0's GDS (V1 to V4 and M2 to M5), and
``make handoff-2.0`` the set of release 2.0. The ECO keeps the abstract and pin
order of release 2.0, and its database, GDS, netlist, SPEF, timing views and
aging report differ. Its set is built from a clean checkout of commit
789ac3e, the signed-off release 2.1, and passed every check of this section
(run record of release 2.1). From release 2.2, ``make handoff`` gathers the
set of the urgency ECO's database (BPE design specification, section 10.5),
whose ``masks.txt`` lists the mask layers that differ from release 2.1's GDS.
It keeps the abstract and pin order of release 2.1. Its set is built from a
clean checkout of the signed-off release 2.2 (run record of release 2.2).
Release 2.3 builds the same changes on a release 2.0 layout with one clock tree
buffer sized up, so its database, GDS, netlist, SPEF, timing views and aging
report differ from release 2.2's, and its abstract and pin order are the same.
Its set is built from a clean checkout of commit 11605c6 (run record of release
2.3). The target first needs a sign-off run on the same layout, because the stand-alone constraints are checked against that run's
report. Every file
is made from the routed database, the routed DEF or the block's own
constraints, and a step is done again only when the content of its inputs
changes. The target fails when a step or a check fails. ``bpe_handoff.sha256``
lists the checksum of every file of the set.

The files, how each is made and how each is checked are given in the following
table.

=========================== ================================================ ================================================
File                        Made by                                          Checked by
=========================== ================================================ ================================================
``bpe_final.odb``           Copy of the routed database of the flow          Sign-off reads its DEF, written from it
``bpe.gds``                 The flow's GDS, with the kit's cells merged      Sign-off's DRC and LVS of the same file
``bpe.v``                   The flow's final netlist, scan chains stitched   ``make equiv-final``, and the constraint check
``bpe.lef``                 ``write_abstract_lef -bloat_occupied_layers``    Read back: 545 signal pins, ``VDD`` and ``VSS``
                                                                             on M9 alone, every layer obstructed, outline
                                                                             316.17 x 66.69 um
``bpe_SS.spef``,            ``extract_parasitics`` of the routed DEF with    Net count equal to the routed signal nets, every
``bpe_FF.spef``,            the kit's rules and cut resistances              driver with a load annotated. Equal to the
``bpe_TT.spef``                                                              sign-off extraction apart from its header
``bpe_slow.lib``,           ``write_timing_model`` with one corner's         Read back through a small top, and held to the
``bpe_fast.lib``,           libraries loaded and every derate removed        routed block's port timing at SS and FF
``bpe_typical.lib``                                                          (section 9.3)
``bpe_func_SS.sdc`` and the Stand-alone constraints of each mode and corner  Read alone with the netlist and SPEF of their
five other mode and corner  (section 9.2)                                    corner: worst slack equal to sign-off within 1 ps
files
``bpe_pin_order.txt``       Generated from the routed DEF by                 The generator fails on a pin off its edge or
                            ``scripts/pin_order.py``                         without a place
``bpe_aging_report.txt``    ``scripts/aging_report.py``                      Sign-off's slack figures, on the same parasitics
                                                                             (section 9.4)
=========================== ================================================ ================================================

The GDS has no layout for the fakeregfile macros, which stand as empty cells of
their LEF size, so their layout is supplied at chip assembly. The abstract
closes every layer that the block uses over the whole outline, so no chip signal
passes over it, and the supply pins are the 15 ``VDD`` and 15 ``VSS`` straps on
M9. It also closes the cells' Vt implant layers and carries no antenna data. The
kit has one set of extraction rules, so the three SPEF files hold the same
extraction, named by corner so that the chip reads each with its own Liberty.

9.2 Constraints
---------------

The constraints of the hand-off set read no file outside it. Each holds the
clocks, uncertainty, long-life derates and transition limits, case analysis and
exceptions of the block's own constraints with their comments, and the port
delays against ``clk`` and ``ring_clk`` with the register that the routed tree
places at the mean clock arrival written out as the reference pin. That
register differs between the corners (``u_level4.g_word[12].g_field[0].field_q[16]``
at SS and ``u_intake.deq_entry[47]`` at FF on the layout of release 1.1), so
there is one file for each mode and corner. They are generated by
``flow/views/write_handoff_sdc.tcl`` in a timer session of their corner, from
the routed DEF and the block's constraints, and each says so in its header. The
driver and load of each port (``BUFx2_ASAP7_75t_R`` and 4 fF) stay in them,
because the check compares them with sign-off. The neighbours' own values
replace them at the chip.

``flow/views/check_handoff_sdc.tcl`` reads each file into a fresh timer session
with ``bpe.v``, the Liberty of its corner and its corner's SPEF, and compares
the worst setup and hold slack, and the worst setup and hold at the outputs,
with the figures of the sign-off report. On the layout of release 1.1 all 36
figures of the three corners agreed within 0.03 ps, and on that of release
2.0 within 0.032 ps. The check was seen to fail on a
file with one ``scan_out`` output delay raised from 625 to 630 ps, and on a
report without one of the figures.

In shift mode the kit's clock-gate views carry a condition on their clock arc,
with which OpenSTA passes no clock edge through a gate while ``scan_en`` holds
its test enable at 1, and every register behind a gate goes untimed. The
hand-off scripts, like the sign-off, read copies of those libraries without that
condition (``flow/views/corner_libraries.tcl``). A chip team that times shift
mode with the kit's own views must do the same.

9.3 Timing views and derates
----------------------------

The Liberty views carry no derate on any arc. The timing model of the
place-and-route tool takes derates into its setup, hold and pulse-width checks
but never into its clock-to-output, combinational or clock latency arcs, so
each view is written with every derate removed. The tool also times the
inputs of a gate that carry one signal as switching together, which the
sign-off timer does not, and each view is written with that off, so that it
times the block as sign-off does (run record of the view check of release
2.0). The chip applies the block's
long-life derates, which hold at every corner and are given in the following
table.

========================== ====== ======
Delay                      Late   Early
========================== ====== ======
Standard cells             1.092  0.95
Macros (typical view only) 1.144  0.90
Nets                       1.05   0.95
========================== ====== ======

Each late cell factor is the OCV derate (5% on cells, 10% on the macros) times
4% of end-of-life aging. The view is derated as one standard cell, with
``set_timing_derate -cell_delay`` at 1.092 late and 0.95 early on the block's
instance. Its clock-to-output arcs then lie within 2.2 ps of the block's own
figures under its derates on the layout of release 1.1, and within 2.5 ps on
that of release 2.0, on the pessimistic side. A derate does not change the
setup and hold requirements of the view's inputs, so the chip adds the
margins of the following table to them, which are the largest differences
between the view without derates and the block with them on each release's
layout, rounded up.

====== =========== ============ ============ ============ ============
Corner Inputs      Setup, 1.1   Hold, 1.1    Setup, 2.0   Hold, 2.0
                   (ps)         (ps)         (ps)         (ps)
====== =========== ============ ============ ============ ============
SS     Event links 40           37           36           31
SS     Ring        81           28           106          41
FF     Event links 21           19           19           17
FF     Ring        40           14           54           23
====== =========== ============ ============ ============ ============

``make view-timing-check`` times the routed block flat, from ``bpe.v`` and the
SPEF of its corner, and the view as the single cell of a small top, one corner
to a session, at SS and FF, with every port delay at zero, no port driver, a
4 fF load on the outputs and the crossings left out. It compares the setup and
hold requirement of every event-link and ring input, and the clock-to-output
delay of ``enq_ready``, ``deq_ready``, every update-bus output and every ring
output, 2,088 figures a corner, first without derates and then with the
long-life derates on both sides. A view figure may be at most 2 ps optimistic
and 15 ps pessimistic. On the layout of release 1.1 the largest error was
6.9 ps pessimistic, in the hold requirement at ``deq_qid[9]`` at SS, and the
largest optimism 0.15 ps. On that of release 2.0 the largest error without
derates was 0.84 ps pessimistic and the largest optimism 0.22 ps. The check was seen to fail on a view whose
``deq_ready`` delays were raised by 30 ps. No worst port path
passes a macro, so no figure of the check rests on the macro views, but every
figure of the SS and FF views of paths through a macro is an estimate. The
check does not cover the typical view, the shift mode, ``rst_n``, the scan
ports, the crossings, other input slews or output loads, or the pulse-width,
period and clock latency arcs.

9.4 Aged slack and clock wire
-----------------------------

``bpe_aging_report.txt`` (``make view-aging``) gives, for the ``func`` and
``shift`` modes at SS and FF, the worst setup and hold slack with the long-life
derates and with the OCV derates alone, so the cost of the aging derate shows.
It also gives the wire length of ``clk`` and ``ring_clk`` by layer above and
below the last buffer stage, and the trunk wire below M5 beyond pin access. On
the layout of release 1.1 the aging derate costs 43.0 ps of setup at SS in
functional mode (+117.9 ps aged against +160.9 ps fresh) and 1.7 ps of hold,
and on that of release 2.0 it costs 46.0 ps (+81.0 ps against +127.0 ps) and
3.4 ps. On neither does trunk wire lie below M5 beyond pin access.

10. What the chip provides
==========================

The block needs the following from the chip:

- One reset source for ``rst_n``, the queue manager's queue state and the
  dequeue scheduler's node state, with ``clk`` running and ``rst_n`` low for at
  least three ``clk`` edges (section 6.1).
- ``clk`` at the south pin and ``ring_clk`` at the west pin, each delivered at
  the pin, with the insertion delays of section 3 counted into the boundary
  paths.
- Neighbours that drive and load the ports no worse than ``BUFx2_ASAP7_75t_R``
  and 4 fF, or flat timing with the block's netlist and parasitics.
- Connections to every ``VDD`` and ``VSS`` strap on M9, with the chip's own
  drop from its bumps to those straps shared with the block's as section 7.3 of
  the BPE design specification gives.
- No routing over the block, whose abstract closes M1 to M9.
- The long-life derates and input margins of section 9.3 applied to the views.
