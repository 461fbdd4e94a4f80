.. ==============================================================================
.. eco3.rst
.. Urgency ECO on the routed database of release 2.1
.. ==============================================================================

===================================
Urgency ECO on release 2.1
===================================

1. Fault
========

In releases 2.0 and 2.1 one counter times the wait of every readback and
port-enable announcement, and every grant of either clears it. A grant of one
request therefore restarts the wait of all others. Under both links valid in
every cycle with no pair split, a write of ``PORT_ENABLE`` that changes all
four ports gave announcements 69, 136, 203 and 270 cycles after the command,
and a ``PORT_ENABLE`` write repeated at every ring lap with bit 0 toggled kept
ports 1 to 3 from ever being announced and a waiting readback from ever
completing. The intake's hold also ends at the first grant. The testbench
cases of section 4 reproduce each of these on release 2.1's RTL.

2. Change
=========

``eco/eco3_rtl.patch`` changes only the control unit. The wait counter runs
while any readback or announcement waits and clears only in a cycle in which
none waits, so no grant restarts it. A new register, ``urgent``, sets when the
counter reaches 64 cycles and stays set while any request waits, so every
request then waiting and every later one is urgent until none is left. The
hold request ``ps_urgent`` keeps its release 2.1 term and gains one: urgent,
with the request register empty or holding a scrub. Both terms count only while
an announcement is pending or a readback can issue. The intake's own hold ends
at each grant and whenever the request register is empty, and the second term
asks for it again in the next cycle. The intake is unchanged. The interface
specification, section 6.4, states the rule and the bounds.

The first form gave each request its own urgent flag (five registers) set from
the next pending state. Synthesis merged those next-state terms with the grant
logic, so the gate change rebuilt them from spare cells, and a second form set
the flags from the pending registers. Both needed five spare flip-flops, one a
cluster, around the control unit. The third form, with one urgent register, is
the one kept. Its first version asked for the hold again with any request
waiting and the request register empty, which the review of the change (design
review, section 7) found to hold ready low for up to 7 cycles after the buffers
drained, and to free slots for scrubs, while a readback waited only for the
result of the one it replaced. The second term now needs a request that can
issue, and also asks when the request register holds a scrub, since an urgent
readback that becomes ready replaces a scrub in the register without a cycle in
which it is empty. The testbench's case of that sequence then found, at a clk
period of 1.3 ns, the counter's 64th cycle asking for a hold while the replaced
readback still waited, and a scrub taking the slot, so the release 2.1 term
counts only under the same condition. A request that arrives while requests are urgent issues in
the same sequence instead of waiting its own 64 cycles, which costs at most a
few held cycles per ring command and leaves the measured figures, which run
without ring activity, as they were.

3. Gate change and layout trials
================================

The trials ran the ECO stage on release 2.1's routed database as the build
rebuilds it (DEF checksum a78bd79e1877), at 4 threads, from the netlist
synthesized from the patched RTL. Trials 1 to 23 took edit lists from the
gate-change script, with variants of it that were not kept (substitution of a
shared enable net, rebuilding from nets at hand, drive and cluster swaps).
Trials h1 to h5 took lists mapped by hand. The slews are those of the stage's
own report at SS, which reads 4 to 6 ps above sign-off's. The trials are given
in the following table.

======= ============================================ ========== ========= ==================================
Trial   RTL form and list                            Spares     Nets      Worst slew of a changed pin
======= ============================================ ========== ========= ==================================
1 to 10 Five flags, from next state and then from    56 to 181  105 to    not routed, repeater chains of up
        the pending registers, generated                        294       to 54 buffers on one net
11      Five flags from the pending registers,       56         105       360 ps
        repeaters only toward nearer loads
12      As 11, clusters 3 to 23 only                 42         84        243 ps
13      One urgent register, generated               24         46        135 ps
15      As 13, cones rebuilt from nets at hand       18         39        119 ps
19      As 15, drive and cluster swaps               21         41        190 ps
21      As 19, buffer and inverter at the flip-flop  17         36        163 ps
h1      Hand-mapped, clusters 4 and 10               10         23        98.5 ps, an x1 NAND2 on three
                                                                          loads
h2      As h1 with an x2 NAND2, the valid inverted   10         25        70.6 ps, the reset input 30 um
        in cluster 3                                                      off
h3      As h2 with a reset copy 18 um away           10         25        none over 70 ps
h4      As h3 with the second hold term asking only  13         31        none over 70 ps
        while a request can issue, the flip-flop's
        output buffered
h5      As h4 with both terms under that condition   15         34        none over 70 ps, kept
======= ============================================ ========== ========= ==================================

The control unit's wait counter, request registers and ``ps_urgent`` lie at
x = 185 to 190 um, y = 3 to 25 um, and only clusters 4 and 10 stand within
15 um of them, cluster 10 with six cells left after release 2.1. The generated
lists placed each gate near the mean of its drivers and loads and took the
nearest cluster with a free cell of its kind, so cones spread into clusters 3,
5, 9 and 11, 17 um away, and x1 cells drove the wires between them. Trials 1
to 10 also showed a fault of the repeater step: every far load moved to the
next repeater even when it lay behind it, so a net with loads on both sides
turned back and forth until the buffers ran out. The readback-status ECO's
list regenerates unchanged with the script as committed.

``eco/eco3_edits.tcl`` maps the change by hand onto cluster 4 (the urgent
flip-flop, a buffer of its output and seven gates), two NAND2, an inverter and
the OA21x2 of cluster 10 beside the readback and announcement registers, and an
x2 inverter and an x2 NAND2 of cluster 3 beside ``ps_valid``. The counter's old
enable keeps its other loads, and its six loads in the counter move to the new
enable. Release 2.1's hold term keeps its AND3, whose enable input moves from
the counter's old enable to that enable and "a request can issue". The checks
of the stage passed on trial h5::

    PASS  changed nets         34 changed (22 routed in full, 12 grown, 0 removed, 15 new)
    PASS  grown nets           ... hold all 0 of their 2.0 wires and vias from V5 up ...
    PASS  layout drc           0 violations in the whole ECO layout
    eco2_check: 10 passed, 0 failed

``scripts/eco_spares.py --check`` compares release 2.1's netlist with the
edits against the synthesized netlist at 10,125 endpoints and found none
differing, with 34 nets whose pins change (its bad-input case is in ``tests/cases``).

4. Testbench
============

``eco/eco3_bench.patch`` replaces the bench's single blocked-cycle count by a
model of the counter and of the urgent sequence that every run checks: held
ready only while some request may be urgent, the first urgent grant within
three counted cycles of the first held cycle, each later one within five of
the one before, port order, and no held cycle after the last. Five cases in
``+test=pseudo`` load both links in every cycle with no split: four
announcements at once, announcements under repeated ``PORT_ENABLE`` writes
with bit 0 toggled, a readback behind an announcement (with toggling and
``READBACK_STATUS`` polled for ``done``), a port changed inside an urgent
sequence, and a request that issues in a free slot before urgency while a
readback waits. A sixth case writes two level-5 readbacks with scrub on, the
second taking effect in the cycle in which the first issues, and checks that
ready is not held while the second waits for the first one's result. With the
bench's clk period of 1.25 ns the ring clock is exactly eight clk periods, so
no write offset meets that cycle, and one round in five reaches it through an
idle cycle on both links, which the case requires. On the first form of the
change it fails::

    BENCH FAIL ready held low at edge 72932 with room in both buffers, 3 cycles after the level-5 readback of port 3 issued at edge 72929, while the readback of port 0 that waited for the result of the first issued at edge 72941

On release 2.1's RTL cases 1 to 4 fail, for example::

    BENCH FAIL announcement of port 1 still waiting at edge 23258, 6 counted cycles after the urgent grant at edge 23252, bound 5 with 0 commands that may take effect

On the patched RTL all twelve runs pass in the simulator and in Verilator
(10.8 s in all in Verilator), and the ``pseudo`` run also passes at a clk
period of 1.3 ns. At 1.344 ns its fourth case fails on a command's timing that
the case takes from the 1.25 ns clock, not on the design. The four announcements issue 67, 71, 75 and 79
cycles after the command takes effect, the largest gap between urgent grants
in any run is 4 counted cycles, and the readback behind an announcement
issues 4 cycles after it. The release run's bench, coverage and mutant
figures are in the run record of release 2.2.

5. Sign-off of the trials
=========================

A full sign-off run on trial h3's layout, from a copy of the configuration
whose layout paths alone differ, passed 29 checks and failed only the record
check, which has no row for a trial's name::

    PASS  frozen       15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  goals        12 of 12 items passed
    SIGNOFF FAIL h03 (not signed off): 29 passed; failed: record

Its worst data slew stayed 69.8 ps at ``spare_c24_buf_0/A``, release 2.1's
net, with 56.618 mW of workload power (at most 56.674) and 2.3556 mW of clock
power (at most 2.367), setup slack +81.0 ps and hold slack +9.5 ps, as in
release 2.1. Trial h4's layout passed the frozen, equivalence, LVS,
electrical, slack, clock and constraint checks, with 31 nets rerouted. A clean
checkout of the h3 form, built with ``make signoff``, gave SIGNOFF PASS on
both configurations before the review's fix. Trial h5 is release 2.2, whose
release run is in the run record of release 2.2.

6. Unchecked or weak
====================

- A request that arrives while requests are urgent does not wait its own 64
  cycles. A ring master that writes without pause can hold ready low for a
  few cycles per command (design review, section 7).
- The bench cannot see when a readback takes effect or issues, so it infers
  both from the ports, and one order of the free-slot case only bounds the
  readback from the first held cycle.
- The hand-mapped list rests on the check's simulation of 4,096 patterns and
  on sign-off's equivalence proof. The gate-change script did not make it.
- The reset copy that feeds the new NAND2 lies 18 um from it, and the stage
  read no changed pin over 70 ps, but release 2.1's own worst pin stays at
  69.8 ps.
