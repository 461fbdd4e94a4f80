.. ==============================================================================
.. synth_first.rst
.. First synthesis of the complete RTL, both L3_ENTRIES values
.. ==============================================================================

====================
First synthesis run
====================

1. Run
======

The complete RTL was synthesized at the SS corner (0.63 V, 100 C) with the
functional constraints, the long-life derates and slew limits, RVT, LVT and
SLVT cells and 4 threads, once at ``L3_ENTRIES`` = 64 (``build/synth/bpe.v``)
and once at 32 (``build/synth_l3_32/bpe.v``). The RTL was the working tree on
commit ae8e507, not yet committed. It was synthesized twice: first as soon as
every unit existed, and again after the level-1 and level-2 units registered
the SEC-DED syndrome one stage earlier and the file levels were reworked. The
SHA-256 of the synthesized sources, concatenated in name order, begins with
``fe815fc7c4c2`` for the first run and ``f77d60b37f7c`` for the second. Each
netlist was proved equal to its RTL, and the constraints were read by the
sign-off early check. The tool log lines are kept with the tool notes.

2. Results
==========

The figures of both runs at both values are given in the following table.
Cells are counted without the 24 macros, and logic cells also without buffers
and ties, as the sign-off size check counts them. The slack by the layout
estimate counts wires, the clock tree and port buffers, and the ideal slack is
the timer's with ideal clocks and no wire load.

========================================= ============ ============ ============ ============
Figure                                    First, 64    First, 32    Second, 64   Second, 32
========================================= ============ ============ ============ ============
Cells                                     26,425       26,138       26,437       26,407
Logic cells                               26,413       26,126       26,425       26,395
Flip-flops                                6,255        6,255        6,367        6,367
Clock gates (ICG)                         194          194          194          194
SLVT cells                                1,557 (5.9%) 1,427 (5.5%) 1,328 (5.0%) 1,044 (4.0%)
Standard-cell area (um2)                  3,985        3,966        4,004        4,019
Macro area (um2)                          5,062        5,062        5,062        5,062
Worst setup slack, layout estimate (ps)   +44          +48          -8           -9
Worst setup slack, ideal (ps)             +169         not run      +117         +146
Worst hold slack, ideal (ps)              -5           not run      -6           -8
Equivalence with the RTL                  proved       proved       proved       proved
========================================= ============ ============ ============ ============

3. Size against the plan
========================

The plan counts 49,000 standard cells, of which 7,000 are scan flip-flops and
42,000 other cells (BPE design specification, section 6.1). The second netlist
has 6,367 flip-flops and about 20,070 other cells, so it is 46% below the plan.
The flip-flop estimate was close, and the combinational logic is half the
planned amount. The standard-cell area is 4,004 um2 against the estimated 5,880
um2, before the swap to scan flip-flops.

The level-3 packing moves the count by 30 cells in the second run and by 287 in
the first, under 1.1% in both, because both values hold the same 2,048 bits of
node state in the same number of flip-flops. Neither count lies within 10% of
49,000, so by the rule of section 5 of the specification the planned size must
be corrected to the measured count. The value 64 is kept, because its count is
the nearer of the two in both runs. No logic was added or removed.

4. Timing
=========

No path misses the 1,250 ps clock by more than 10 ps, so no RTL change is asked
for. By the layout estimate the worst paths of the second run are the update
loops that the specification names as critical. At 64 words it is the level-1
update of lane 1, from the registered syndrome through the correction and the
saturating add to the result register (33 cells, -8 ps), and at 32 words the
level-5 update from the forwarding select to a file word (35 cells, -9 ps). With
ideal clocks and no wires the worst path is the level-2 update from the
forwarding select to the level-2 bus register, as in the following timer lines.

.. code-block:: text

   Startpoint: u_level2.forward_sel_q[8]$_SDFF_PP0_
   Endpoint: u_bus_l2.g_lane[1].backlog_q[16]$_SDFF_PP0_
      10  116.9  116.9 v u_level2.forward_sel_q[8]$_SDFF_PP0_/QN (DFFHQNx2_ASAP7_75t_R)
       2   41.7  158.7 v _42208_/Y (OA222x2_ASAP7_75t_SL)
     ...
      16   27.6 1014.5 ^ _42334_/Y (INVx2_ASAP7_75t_L)
       2   48.5 1062.9 ^ _42358_/Y (AO32x1_ASAP7_75t_R)
         -40.0 1210.0   clock uncertainty
         -29.9 1180.1   library setup time
                117.2   slack (MET)

By the estimate the worst loop has 52 ps less in the second run than in the
first (+44 to -8 ps). In the paths shown here the saturation select at the end
of the loop drives 16 to 27 loads, which the estimate charges and the ideal
timer does not. These loops have the least margin for placement.

The synthesis estimate also reports a miss of about 21 ps from ``ring_rst_n`` to
the first stages of the two ring-side synchronisers. The estimate gives each
register input a single required time, and there it combines the 4 ns input
delay of ``ring_rst_n`` with the 1.25 ns crossing bound of the other input of
the same flip-flop. The timer times that path against ``ring_clk`` with 5.9 ns
of slack, so it is no real miss and needs no change.

About 1,650 nets exceed the 70 ps transition limit at SS even without wire
load, and 179 of them are full-adder outputs. The full-adder cell has no
stronger size, so placement repair can only buffer those. A trial on the first
RTL without full-adder cells was 847 cells larger, left the worst path 27 ps
closer to the clock and still had 1,280 nets over the limit, so the full-adder
cells were kept.

5. Equivalence and constraints
==============================

The first equivalence check failed at a level-1 macro address, with a suspect
register in the intake. The intake RTL had been edited while synthesis was
reading it, so the netlist and the reference came from different texts.
Synthesis now copies the RTL into its output folder and reads that copy, and
the reference is built from the same copy after checking that it still equals
the RTL. Every netlist since has been proved equal to its RTL, with ``scan_en``
held at 0 and the scan outputs left out.

The sign-off early check passed the checks ``constrained`` and ``exceptions`` in
both modes. Its check ``sdc`` failed only where the configuration gives no port
entry: the driver of the clock, reset and scan ports, the budget of
``ring_rst_n``, and every port in the shift mode. With those entries added in a
trial copy of the configuration, the early check gave SIGNOFF PARTIAL with
nothing failed.

6. Not checked
==============

Hold is not timed by synthesis, and the ideal hold figures above, at input
registers and synchroniser first stages, come before any clock tree or repair.
Wire parasitics, the clock tree, the scan swap and the shift mode were not
exercised beyond the early constraint check, and the second reading of the
constraints after the clock tree was tried only on a small test netlist.
