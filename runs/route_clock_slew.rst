.. ==============================================================================
.. route_clock_slew.rst
.. Clock slew at the inputs of tree buffers
.. ==============================================================================

==============================
Clock slew at tree buffer pins
==============================

1. Cause
========

A run of commit 8828bb1 from a clean checkout held every pin on a clock path
to the SDC's 40 ps and found one pin over it on both layouts, release 2.0
(``bpe``) and release 2.2 (``bpe_eco3``), in both modes:

.. code-block:: text

   bpe:electrical:slew/func/SS: 1 pins over; worst clkbuf_leaf_0__07812_/A 0.0401 ns (at most 0.04)
   bpe:electrical:slew/shift/SS: 1 pins over; worst clkbuf_leaf_0__07812_/A 0.0401 ns (at most 0.04)

Sign-off's electrical check holds clock pins to the data limit, because the
timer leaves ``set_max_transition -clock_path`` out on propagated clocks, and
its clock check reads the register clock pins at TT. The project's clock
report was to cover the rest, but it read only the pins that Liberty marks as
clock pins, those of registers, clock gates and macros. No input of a tree
buffer was read, and the report gave 37.4 ps as the worst clock slew of
releases 2.0 to 2.2. The same extraction and constraints read the pin at
40.10 ps.

The net is ``clknet_0__07812_``, the gated clock of level-3 word 11, field 0,
below its root buffer ``clkbuf_0__07812_`` (BUFx8, LVT). The 32 registers of
the field lie from x = 21 um to x = 82 um, so the root buffer drives four leaf
buffers over about 61 um of M6 and 5 um of M7, with 14.7 fF of wire. The
buffer's own output read 38.7 ps, and the farthest leaf input 40.1 ps.

The flow builds the tree against 36 ps, and its routed repair does not see
clock nets. The router's own extraction read this net at 38.5 ps with 14.1 fF
of wire. Against sign-off's extraction on the same layout it read the trunk
nets of release 2.0 that carry more than 15 ps (278 of 285) between 13% under
and 5% over (median 0.5% over), and the leaf nets (587 of 589) between 0.3%
under and 8% over.

2. Fix
======

The clock report now takes its worst slew over every pin that a clock reaches,
tree buffers and gates included. The list by net, which release 2.1's gate
change reads, still holds the Liberty clock pins only, and it is unchanged on
the layout of 8828bb1. On that layout the report fails:

.. code-block:: text

   FAIL  clock-network slew             40.10 ps at clkbuf_leaf_0__07812_/A (limit 40)

The routed ECO of release 2.0 reads every net of the built tree before its
timing repair, in OpenROAD from a DEF of the session with sign-off's
extraction and via resistances (``flow/clock_slew_nets.tcl``). The buffer
that drives a net above 39 ps is sized up within its family to the first size
that cuts the net's slew, in the session's own extraction, by the ratio of the
aim to the slew read, every other cell is locked while it is legalised, and
its nets are routed again. The tree is read once more, and the stage stops if
any net is still above 40 ps. The timing repair then times the change. With
the limit set to 30 ps in a copy of the step, on the same database, the stage
stopped with ``FLW-0985`` and listed 347 nets.

On release 2.0 the step found one net and made one change:

.. code-block:: text

   [INFO FLW-0981] Clock tree nets above 39.0 ps: 1 clknet_0__07812_ 40.1
   [INFO FLW-0983] clkbuf_0__07812_: BUFx8_ASAP7_75t_L to BUFx10_ASAP7_75t_L for clknet_0__07812_.
   [INFO FLW-0986] Clock tree nets above 39.0 ps after sizing: 0

The BUFx10 stayed where the BUFx8 stood, in the free sites that every tree
cell keeps beside it, and the router cleared the one M6 spacing marker of its
two nets in its second pass. The timing repair that follows ran four rounds
instead of three and routed its buffers differently, so 53 nets of the clock
report's list moved by up to 3.4 ps. The committed list
(``eco/eco2_clock_slews.txt``) was written again from the new layout, and
release 2.1's edit list, derived again from it, equals the committed one.
Both ECO stages passed every check (10 of 10), and release 2.2's frozen
check passed 15 of 15.

3. Results
==========

The figures before and after the change are given in the following table.
Those before come from sign-off on the layouts of 8828bb1 and from its
release record, those after from sign-off's electrical, slack and clock checks
and the clock report on the layouts of commit 11605c6.

==================================== ============ ============ ============ ============
Figure                               2.0, before  2.0, after   2.2, before  2.2, after
==================================== ============ ============ ============ ============
Worst slew, every tree pin, SS (ps)  40.1         38.3         40.1         38.4
``clkbuf_leaf_0__07812_/A``, SS (ps) 40.1         36.1         40.1         36.1
Worst slew at clock pins, TT (ps)    26.4         26.5         26.4         26.5
Aged setup slack, SS (ps)            +81.0        +77.6        +81.0        +77.6
Hold slack, FF (ps)                  +9.5         +9.5         +9.5         +9.5
Worst data slew, SS (ps)             62.6         62.6         69.8         66.3
==================================== ============ ============ ============ ============

The worst tree pin is now ``clkbuf_leaf_136_clk/A``, an input of the ``clk``
tree's leaf buffers. The worst data slew of release 2.2 moved to
``spare_c22_nor2_1/A``, since release 2.1's change was routed again beside the
new routes.

4. Not checked
==============

The step reads the tree at SS in the functional mode. The shift mode has the
same clock nets and reached the same slew, and FF is faster. The 1 ps between
the aim and the limit covers the repair and reroutes that follow the step and
the ECO stages, which moved the worst tree pin by 0.2 ps here, and it is not
derived further. The closing slack report of the routed ECO follows an
extraction that, by the router's own message, reaches the timer only through a
SPEF file, so its +59.1 ps may not be the fresh extraction's figure. That was
not checked, and the report was left as it is. Every earlier run record that gives a clock-network slew,
from release 1.0 to release 2.2, gives the slew at Liberty clock pins only.
