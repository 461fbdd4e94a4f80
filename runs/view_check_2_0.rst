.. ==============================================================================
.. view_check_2_0.rst
.. Cause and fix of the view check fault of release 2.0
.. ==============================================================================

===================================================
Liberty view check of release 2.0: cause and fix
===================================================

1. Fault
========

The hand-off of release 2.0 (commit e7f0db9, run record of release 2.0)
stopped at ``make view-timing-check``. At SS the Liberty view gave the hold
requirement of ``enq_len[7]``, ``[11]`` and ``[12]`` 15.2 to 17.0 ps above
the block's flat figure, against the check's 15 ps tolerance on the safe
side. Every other figure, and all figures at FF, lay within tolerance.

2. Cause
========

The routed layout, its SS parasitics and the same port constraints as the
check were timed flat in both timers, the place-and-route tool that writes the
view and OpenROAD, which sign-off and the chip's flow use. For the falling
edge at ``enq_len[7]`` the two agree to 0.1 ps on the clock path and on every
cell of the data path but one, the AO32 gate ``_30171_`` ahead of the
register ``u_intake.enq_entry[8]``:

========================= ============= ===========
Figure at SS (ps)         Place-and-    OpenROAD
                          route timer
========================= ============= ===========
Input to ``_30171_/A2``   117.00        118.31
``_30171_`` A2 fall to Y  25.25         38.66
Register clock arrival    305.76        305.82
Library hold time         2.97          2.44
Hold requirement          166.41        151.22
========================= ============= ===========

The bit reaches two inputs of that gate. The place-and-route timer times the
inputs of a gate that carry one signal as switching together (its delay
report names the correction), while OpenROAD times them one at a time. The
view was written by that timer, so it carried the shorter delay into the hold
requirement, on the safe side. Bits 11 and 12 reach the same kind of gate.
The earlier reasoning from the port registers' clock spread is therefore
wrong: the clock arrivals play no part.

3. Fix
======

The Liberty views are written with the timer's joint input timing off (tools
README, section 3.5), which is the only change. The views of the same layout
were written again at SS and FF and checked with the project's script:

======================================= ============ ============
Check on the e7f0db9 layout             Before       After
======================================= ============ ============
Largest error without derates, SS       17.03 ps     0.87 ps
Largest error without derates, FF       9.34 ps      0.50 ps
Largest output error with derates       2.61 ps      2.61 ps
Faults                                  3            0
======================================= ============ ============

A view written by OpenROAD from the routed DEF was tried as well. Its setup
and hold figures matched the block to 0.01 ps, but its checks are single
values without slew tables, and its clock-to-output figures were 16 ps
pessimistic late and 52 ps optimistic early, so the check failed on 1,868
figures and that view was not taken.

4. Not covered
==============

The views were rewritten only on the e7f0db9 layout in this run, and the
typical view was not checked, as the check never covers it. The joint
switching that the place-and-route timer models is real circuit behaviour
that sign-off does not time. Inside the block the flow's hold repair keeps
it, so the block is repaired against the faster of the two readings.
