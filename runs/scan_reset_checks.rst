.. ==============================================================================
.. scan_reset_checks.rst
.. Scan shift simulation and four-state reset check
.. ==============================================================================

=========================================
Scan shift and four-state reset checks
=========================================

1. Run
======

The scan shift simulation and the four-state reset check were run in the
simulator on the placed netlist of commit 3008c20 and, after the fix below, on
a placement of commit 6cb7f4c with the changed stitching script (4 threads). The
reset check also ran on the RTL. Both scripts were first seen to fail on their
bad inputs in tests/cases (two chain links swapped, and the SRAM clear without
reset).

2. Failure
==========

On the first placed netlist the reset check failed at power-up::

    scan_out[8] unknown at 8 edges, 90.3 to 160.3 ns

Chain 8 ended on ``u_ring.status[223]``, a flip-flop of the status copy, which
has no reset by design, so ``scan_out[8]`` stayed unknown in functional mode
until the first status snapshot. Chains 0, 1, 3 and 4 also ended on flip-flops
without reset. The stitching script now ends every chain on the last flip-flop
that has a synchronous reset and lies outside every synchroniser.

3. Results
==========

The results before and after the change are given in the following table.

==================================== ================== ==================
Check                                Commit 3008c20     With the fix
==================================== ================== ==================
Scan shift, chains passing           9 of 9             9 of 9
Reset check, RTL                     3 of 3 phases      3 of 3 phases
Reset check, placed netlist          2 of 3 phases      3 of 3 phases
Setup slack after placement          not recorded       +71.0 ps
Global-route overflow                not recorded       2,445 tracks
==================================== ================== ==================

4. Unchecked
============

Neither check has run on a routed netlist yet.
