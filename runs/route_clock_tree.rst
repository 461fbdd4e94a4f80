.. ==============================================================================
.. route_clock_tree.rst
.. Clock tree of the routed layouts
.. ==============================================================================

==========
Clock tree
==========

1. Run
======

The clock tree is built from the placed database by ``make -f tools/pnr.mk
cts``. Before the tree is built, every one of the 194 clock gates is upsized
from ICGx1 to ICGx8DC, and the tree is built against a clock-pin slew of
36 ps with a skew bound of 50 ps. The 48 gates of the macro wrappers each
drive one 25 fF macro clock pin, and the others drive the top net of their
own subtree. The stage then reads
the constraints again with the tree in place, so that the port delays count
from the mean clock arrival, and repairs setup and hold at SS and FF. Clock
nets are routed on M5 to M7 only.

2. Results
==========

The tree of ``clk`` has 6,057 sinks (flip-flops, clock gates and macro clock
pins) under about 520 leaf buffers, with the root at the south pin. The
figures of the tree builder and of the sign-off clock check on the routed
layout are given in the following table. Latency is the mean arrival at the
registers, and sign-off takes the clock slew at TT.

================================== ============ ============ ============ ============
Figure                             Target       Layout 2     Layout 3     Layout 4
================================== ============ ============ ============ ============
Gates upsized before the tree                   48           48           194
Clock-pin slew aim (ps)                         40           36           36
Skew bound of the builder (ps)                  50           none         50
Insertion delay, builder (ps)      at most 350  294 to 313   294 to 323   296 to 325
Skew, builder (ps)                 at most 80   19.2         28.7         29.1
Mean arrival at SS (ps)            at most 350  307.5        passed       315.9
Skew at SS, sign-off (ps)          at most 80   28.2         passed       36.4
Port registers from the mean (ps)  at most 62.5 14.5         passed       20.3
Clock-pin slew at TT (ps)          at most 40   22.8         passed       20.6
Clock pins over 40 ps at SS, flow               7            9            0
Hold buffers at the tree stage                  939          1,001        1,070
================================== ============ ============ ============ ============

The layouts are those of the routed-layout record. The sign-off figures of
layout 3 were not kept, only its verdict. On layout 4 the mean arrival is
225 ps at TT and 173 ps at FF, and ``ring_clk`` arrives at 172 ps at SS with
1.4 ps of skew in the builder.

3. Findings
===========

The clock gates reach their registers about 120 ps before the last register,
since the gate delay then follows. The timer counts that as skew on the
clock-gating checks (up to 182 ps of setup skew at SS), which sign-off does
not judge as register skew. After routing and extraction, 7 inputs of leaf
buffers on the longest branch nets of layout 2 were at 40.1 to 40.6 ps at SS
against the 40 ps of the constraints. The tree of layout 3 was therefore
built against 36 ps, and the constraints read after it restore 40 ps. Layout 3
still had 9 pins over, all behind three level-3 clock gates that the repairs
had left at ICGx5p33DC, since the tree builder sizes buffers but no gate.
With every gate upsized before the tree, layout 4 has none.

With the derates of the long-life rules the latest register arrives at 373 ps
at SS at global route, which is over the 350 ps target if the derated arrival
is the one judged. The specification gives the target without saying, and the
sign-off figure is the mean arrival.
