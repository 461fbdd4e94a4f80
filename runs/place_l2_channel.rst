.. ==============================================================================
.. place_l2_channel.rst
.. Trial of a wider level-2 channel, rejected
.. ==============================================================================

==============================
Wider level-2 channel, trial
==============================

1. Cause
========

The global route at placement overflows mainly over the level-2 column pairs,
between x = 97 and 107 um in the west wing and 200 to 212 um in the east, at
heights from 0 to 35 um. The congested nets are the read data of the level-2
macros::

    - _06261_ ( u_level2.g_bank\[4\].u_sram.u_macro rdata_out[5] ) ( _46907_ A3 ) ...
    comment: capacity:25 usage:29 congestion:4

A level-2 channel serves four macros, two stacked on each side, so it carries
about 600 pins where a level-1 channel carries 420. The read data leaves at the
foot of each macro and crosses the inner column towards the lane logic in the
centre gap on M6, the only horizontal layer above the macros.

2. Trial
========

The level-2 channels were widened from 5.0 to 7.2 um, in proportion to their
pin count, so that more of these nets could leave through the channel mouth.
The figures on the same netlist are given in the following table.

======================== ============ ============
Figure                   5.0 um       7.2 um
======================== ============ ============
Worst setup slack (ps)   -20.3        -29.1
Setup TNS (ps)           -109.3       -379.8
Worst hold slack (ps)    -3.8         -10.9
Global-route overflow    695          631
Floorplan check          pass         fail
======================== ============ ============

The overflow stayed over the inner level-2 columns, because the nets still
cross them on M6, while the centre gap lost 4.4 um and the floorplan check
failed on the channel width. The channels stay at 5.0 um. The overflow at
placement is 0.03% of the capacity, and whether it routes is judged at the
global route of the flow, which has not run yet.
