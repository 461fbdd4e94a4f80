.. ==============================================================================
.. place_ties.rst
.. Trial of one tie cell per macro, rejected
.. ==============================================================================

==========================
Tie cells per macro, trial
==========================

1. Cause
========

Every write-mask bit and every unused write-data bit of the 24 macros is tied.
Synthesis drives them from one tie-high and one tie-low cell, and the
floorplan step splits these into one tie cell per pin, 1,752 cells that
legalisation can only put at the channel mouths, beside the bank registers.
The trial merged them into one tie-high and one tie-low cell per macro, placed
at the mouth of its channel, so that each macro's tied pins would share one
net running down the channel.

2. Result
=========

The repair step of the router split the merged nets again and put buffers
behind the ties::

    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 1704, moved 0, removed 0 buffers behind them.

Those buffers crowded the channel mouths, and legalisation moved cells up to
37 um, which left long nets after repair. The figures on the same netlist are
given in the following table.

======================== ============== ==============
Figure                   Tie per pin    Tie per macro
======================== ============== ==============
Worst setup slack (ps)   +34.3          -3.2
Setup TNS (ps)           0              -3.2
Global-route overflow    1,107          1,389
Worst slew fault (ps)    -20.4          -140.4
Design area (um2)        11,734         11,820
======================== ============== ==============

3. Decision
===========

The trial script was removed, and every tied pin keeps its own tie cell.
