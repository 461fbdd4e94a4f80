.. ==============================================================================
.. bench_first.rst
.. First testbench runs on the complete RTL
.. ==============================================================================

======================
First testbench runs
======================

1. Run
======

The eleven runs of the testbench were made in Verilator on the RTL of commit
1ea24f3 and, after the fixes below, on commit e9b89e8, at a ``clk`` period of
1.25 ns and a ``ring_clk`` period of 10 ns. The sign-off command's bench,
coverage and mutant checks were also run on a copy of the earlier tree with the
failing case left out.

2. Failures
===========

The ordering run failed on the case of design-review R2 started during the
SRAM clear after power-up::

    level-1 update of node 843: active 0, expected 1 (cycle 164)

The dequeue of queue 0x1A5B was first presented one cycle before the enqueue of
the same queue, both with their flags, and both were accepted at the edge where
ready first rose. The intake's age bit was reset with the main domain, so a
dequeue presented while the synchronized reset was still asserted lost its age,
and the merge applied the enqueue's set first. The age bit now has no reset. It
follows the link alone and clears itself once no dequeue waits.

The pseudo-update run showed that a level-1 readback could wait without limit
when every pair splits on its own bank. Holding ready low for one cycle left the
newer half of each split in its buffer, and that half kept lane 1 on the same
bank. An urgent pseudo-update now holds ready low until both buffers have
drained, which leaves it an empty slot in the next cycle. The BPE interface
specification, section 6.4, states the new rule.

A probe of the ring reset run at ``clk`` periods of 4.5 ns and above, outside
the stated clocks, lost a command. A ring reset cleared the held command while
the main domain was still sampling it. The held address and data now have no
reset, and the run passes at 4.5, 5 and 8 ns.

3. Results
==========

The results before and after the fixes are given in the following table.

================================== ================ ================
Run                                Commit 1ea24f3   Commit e9b89e8
================================== ================ ================
``+test=workload``                 pass, 1,714      pass, 1,714
``+test=banked``                   pass, 2,000, 10  pass, 2,000, 10
``+test=ordering``                 fail             pass
``+test=hazards``                  pass             pass
``+test=pseudo``                   pass             pass
``+test=ecc``                      pass             pass
``+test=saturation``               pass             pass
``+test=reset_main``               pass             pass
``+test=reset_ring``               pass             pass
``+test=random +seed=1``           pass             pass
``+test=random +seed=2``           pass             pass
Verilator run time, all runs       about 5 s        about 5 s
================================== ================ ================

The figures are ``uniform_events_per_kcycle``, ``banked_events_per_kcycle``
and ``latency_cycles``. On the earlier tree the sign-off command caught 26 and
27 of 30 mutants over all modules and 18 of 20 in control logic at different
draws, and coverage passed.

4. Unchecked
============

The design at ``L3_ENTRIES`` = 32 is run by ``make bench-l3-32`` and not by
the sign-off command. The mutant draw on the fixed tree is made by CI.
