.. ==============================================================================
.. recovery.rst
.. Trials of cell and clock recovery for release 2.0
.. ==============================================================================

===================================
Cell and clock recovery, trials
===================================

1. Starting point
=================

Every trial laid out the RTL of release 1.1 (the error-log change folded into
the sources) with the flow of release 1.0 changed as its row says. The census
of release 1.1 (census run record) gave the causes tried here: 15,327 buffers
kept from the timing-driven placer's repair passes, 1,752 ties of one macro
pin each, setup margins of 60 and 50 ps, and a feed buffer in front of each
clock gate. The same flow on the new RTL, unchanged, stopped in the routed ECO
with ten shorts (``10 faults of the layout; no parasitics are kept``), so that
flow no longer closes this netlist either.

Trials ran through global route at 4 or 8 threads and were judged there. Cell
counts are standard cells without taps, fill and macros, and include the 624
spare cells where the row says so.

2. Trials
=========

The trials are given in the following table. "Keep 0" is the placer's option
that keeps none of its repair passes, and "unbuffer" takes the kept buffer
trees out after global placement (design specification, section 6.6).

===== ==================================================== ======= ======= ======= ========= ================================
Trial Change                                               Placed  Tree    GRT     Overflow  Result
===== ==================================================== ======= ======= ======= ========= ================================
T1    keep 0, margins 20/20                                38,111  41,056  failed  13% over  GRT-0232 at x = 100 um
T2    keep 0, margins 60/50                                38,068  40,148  failed  3,643     GRT-0232
T3    keep 0, density 0.50, 20/20, shared ties             38,406  40,898  43,974  1,729     2,713 router violations after
                                                                                             8 passes, stopped
T4    keep the second pass only, 20/20                     48,140  50,430  n/a     430       no cell saving
T6    keep 0, density 0.50, 20/40, no feed buffers         38,406  40,352  43,135  1,686     hot spot 138%, not routed
T7    keep 0, cell padding 2 sites in global placement     n/a     n/a     failed  2,742     GRT-0232
T8    keep 0, cell padding 1 site                          n/a     n/a     failed  4,807     GRT-0232
T9    timing-driven placement off, 20/40                   37,312  40,308  45,386  712       3,239 setup buffers on GRT
T11   unbuffer, 20/40                                      39,755  47,357  49,275  403       tree repair rebuffered 6,820
T14   unbuffer, 20/20                                      39,755  41,945  44,112  392       routed clean, +44.1 ps, +14.9 ps
                                                                                             after the routed ECO
T15   timing-driven placement off, 20/20                   37,312  40,408  43,090  731       818 router violations, stopped
T16   unbuffer, 40/40                                      39,691  41,900  44,091  n/a       routed 44,297, +25.3 ps
T18   unbuffer, spread again, 40/40                        41,295  44,910  47,034  391       routed 47,066, +61.8 ps
T22   as T18 with spares, hold repair only after the tree  41,088  43,445  46,084  531       routed +1.0 ps, 59 shorts
T25   as T18 with spares                                   41,103  45,639  47,514  349       routed +11.7 ps
T26   release 1.0 placement, ties, no feed, 40/40, spares  49,183  51,038  53,093  516       routed 53,133, +61.3 ps
T27   unbuffer, spares, tie move fixed, 40/80              38,871  41,468  45,067  431       routed 45,111, +79.1 ps
T28   as T27 with 40/60                                    38,871  40,955  43,677  629       routed 43,883, +95.7 ps
T29   as T28, scan flops of drive 3 and 4 barred           39,109  41,309  43,449  n/a       routed 43,664, sign-off +72.9 ps,
                                                                                             57.74 mW, kept
T30   as T29 with 40/45                                    39,109  41,285  43,460  n/a       routed 43,500, sign-off +118.5
                                                                                             ps, 57.80 mW, one cut fault left
===== ==================================================== ======= ======= ======= ========= ================================

A second series ran on the release 2.0 flow (T29, commit e7f0db9), from its
placement for the tree trials and from its floorplan for the others, each
through routing, the clock report and sign-off's timing group (with its power
check where the row gives a power figure). The latest pin is that of ``clk``
at SS without derates, slack the aged setup slack at SS.

===== ==================================================== ======== ======== ======== ================================
Trial Change                                               Routed   Latest   Slack    Result
                                                           cells    pin (ps) (ps)
===== ==================================================== ======== ======== ======== ================================
T32   leaf clusters of up to 32 registers, sink slew 40 ps 43,404   311.0    +121.9   clock slew 39.6 ps at a
                                                                                      ``ring_clk`` gate
T33   clock slew aim of the tree 38 ps (36 ps)             47,336   327.8    +80.8    4,000 more cells
T34   leaf clusters of up to 48 registers within 80 um     43,345   313.5    +100.9   57.63 mW, kept (d822fb5)
T35   T34, placement's setup repair limited to failing     42,989   224.0    +128.6   57.06 mW, clock slew 39.3 ps
      paths, which changed nothing
T36   T35, the same limit on the repair after the tree     45,332   221.6    +88.9    56.75 mW, 19,860 cells added
T37   T35, hold repair only after the tree                 44,644   222.6    +52.2    clock slew 41.2 ps
T38   T35, 0 ps setup margin after the tree                42,975   225.6    +40.3
T39   T37, 40 ps setup margin on global routes             44,659   223.2    +5.8     56.64 mW
T40   T34, no setup repair at placement                    43,119   223.4    +74.3    57.15 mW, 17,647 cells added,
                                                                                      kept (d8f3825)
T41   T40, the tree given a list of SLVT buffers           n/a      221.1    +29.0    skew 48.5 ps
===== ==================================================== ======== ======== ======== ================================

The tree's arguments later moved from the make include of the tool to the
flow configuration (commit 1e5c0fd). The tree stage and everything after it
ran again from the placement of T40 with the moved arguments, and the routed
DEF equalled that of T40 and of the release run to the byte (checksum
807b0eed0abb).

A third series aimed at the standard-cell power left open by T40. Each trial
ran from the floorplan, or from the placement or tree of the trial that its
row names, at 4 threads through routing, the clock report and sign-off's
timing and power checks (``signoff run --only timing,power``). Power is the standard cells' part of sign-off's
workload power at TT (10.849 mW in T40, aim 10.335 mW), and the cell count
includes the 624 spare cells (at most 44,626 meets the aim of 19,154 added
cells). "Priced" means that the steps price the power of the workload test
from its port trace, and "rules" that the wire estimates follow the
extraction rules.

===== ==================================================== ======== ======== ======== ======== ================================
Trial Change                                               Routed   Latest   Slack    Power    Result
                                                           cells    pin (ps) (ps)     (mW)
===== ==================================================== ======== ======== ======== ======== ================================
T42   T40, placement and tree priced at the tool's         44,729   n/a      n/a      10.558   103 cells over the aim
      default weight (0.5 % of area for 1 % of power)
T43   T42 at a weight of 1                                 44,725   229.0    +102.8   10.537   99 cells over; 1,952 setup
                                                                                               buffers on global routes
T44   T42 at a weight of 3                                 44,237   n/a      n/a      10.907   tree 75 ps later, 1,939 hold
                                                                                               buffers
T45   T43, 40 ps setup margin on global routes             44,344   229.6    +42.8    n/a      slack short
T46   T43, setup repair on global routes without           45,245   229.3    +108.1   n/a      still 2,254 buffers
      buffering moves
T47   T43, power recovery on global routes                 44,641   230.0    +100.3   10.531   recovery changed no cell
T48   T43, rules in every stage                            45,172   228.2    +35.6    10.376   12,621 placement buffers,
                                                                                               slack short
T49   T43 from its placement, tree unpriced, repairs at    44,789   229.5    +100.9   10.598
      weight 2
T50   T48, 75 ps setup margin after the tree               45,073   227.8    +64.9    10.404   447 cells over
T51   T43, scan_en tree of full groups, slack given for    43,832   322.8    +122.6   10.850   RVT tree
      power
T52   T43, scan_en tree of full groups, high effort        47,558   318.6    +112.6   10.457   RVT tree, 4,916 setup buffers
                                                                                               after the tree
T53   T43, scan_en tree of full groups                     45,633   320.9    +60.2    10.715   RVT tree
T54   T43 from its tree, global routes and routed ECO      44,595   229.9    +82.7    10.521
      without the trace
T55   T54, rules from global routing on, 75 ps setup       43,538   231.8    +64.9    10.503
      margin
T56   T55 from its placement, tree cells to LVT before     44,021   273.7    +81.0    10.319   every aim met, taken
      the repair
T57   T55 from its placement, no hold margin               43,624   229.9    +97.7    10.502
T58   T56, no hold margin                                  44,021   272.8    +129.4   10.338
===== ==================================================== ======== ======== ======== ======== ================================

One more trial (rules in every stage, 75 ps margin, global routes unpriced)
was stopped in sign-off to free the machine and was not judged.

3. Findings
===========

The flow of release 2.0 is that of T40: the placer's kept buffers taken out
before the placement's repair, shared ties, no feed buffers, scan flip-flops
of drive 3 and 4 barred from the repairs, leaf clusters of up to 48
registers, no setup repair before the tree and a margin of 60 ps after it.
The first release attempt took the flow of T29, with a setup repair at
placement to 40 ps and the default leaf clusters. Layouts of one commit at 4,
7 and 8 threads gave the same DEF to the byte, so the figures of the release
run are those of this flow.

T30 was taken first, as commit 9235c68, and its whole run from a clean
checkout failed the sign-off routing check on one fault that the router had
left: two V4 cuts of the tie net of a level-1 macro's ``wdata_in[49]``, 48 nm
apart at the pin (``Lef58CutSpacingTable/V4: net338 at 240.108 18.852 um``).
Routing that net again alone, twice, gave the same cuts. T29 left no fault
and passed the routing and electrical checks.


Placer's kept buffers.
   With none of the placer's repair kept (T1 to T8), the repair after
   placement needs about 10,300 buffers for 6,400 slew faults, 5,000 fewer
   than release 1.1 kept, but every such placement overflowed global routing
   along x = 96 to 112 um at every height (congestion report, 8 um bins). That
   line is the channel of the west level-2 macro columns, where four stacked
   macros bring 416 signal pins into one 5 um channel and their routes leave
   eastward over the right-hand column. The placer's buffers of release 1.0
   had spread the logic there. A lower density (T3, T5, T6) or cell padding
   (T7, T8) did not move the hot spot, and padding made it worse.

Unbuffer.
   Taking the placer's trees out after placement (T11 onwards) keeps release
   1.0's spread of the logic. 19,900 repeaters go, and 1,600 inverters stay
   where the placer's logic changes left loads with the inverted signal. The
   overflow fell to about 400. The repair after the tree then rebuilt
   thousands of buffers on paths that met their margin (``2b | 1780 | ... |
   6820``), which a hold-only repair there avoided (T22).

Routing loss.
   On every unbuffered placement the router lost setup slack where global
   routing had met it, 44 ps in T16, because the level-1 and level-3 buses
   detour round the level-2 channel. The worst path of T16 runs from a group
   register through the 28-bit adder to the level-3 word fields, launched at
   331.9 ps and captured at 274.6 ps behind a clock gate.

Ties and feed buffers.
   Shared ties cut the 1,752 macro ties to about 530, and the sign-off
   electrical check passed on T16. Without feed buffers the tree's latest
   register arrival at the tree stage fell from 330.3 ps (release 1.1) to
   305.8 ps (T6) and 315 to 321 ps in the later trials.

Spread after the repair.
   Placing the cells again after the repair (T18, T22, T25) added about 2,000
   slew buffers in a second repair and did not lower the overflow.

Margins.
   The routed slack follows the margin after the tree: +14.9 ps at 20 ps
   (T14), +25.3 ps at 40 ps (T16), +95.7 ps at 60 ps (T28) and +79.1 ps at
   80 ps (T27). The repair after the tree mostly sizes cells, so 60 ps cost
   no more cells than 40 ps. The flow keeps 40 ps at placement and 60 ps after
   the tree and on global routes.

Power.
   The first whole sign-off of the T28 flow read 58.115 mW for the workload,
   11.83 mW of it in standard cells, 0.94 mW more than release 1.1 with 8,800
   fewer cells. Without the placer's buffers the repairs had met slew at
   flip-flop outputs by upsizing the flip-flops, 2,118 of them to drive 4,
   whose clock pins switch every cycle (SDFHx4 cells 1.35 mW against 0.28 mW,
   SDFHx1 1.39 against 2.53 mW). Barring drive 3 and 4 (T29, T30) cut the
   workload power to 57.74 and 57.80 mW. Power recovery on global routes with
   the setup margin kept (``repair_timing -recover_power 100``) changed nothing
   and was taken back (``it saved no area, or it cost slack``). The standard
   cells still draw about 0.6 mW more than in release 1.1, against an aim of
   0.54 mW less, so that aim stays open (section 5).

Spare cells.
   The 624 spare cells, fixed before placement, raised the overflow (T22,
   T25). With the tie move fixed, every tie below the top of its macro column
   goes to the channel mouth, and the routed slack of T27 and T28 came back.

Clock tree leaves.
   The tree builder closed most leaf clusters at 9 to 11 registers (fanout
   report of the tree stage) under its 27.7 ps slew aim, which took 705 leaf
   buffers for ``clk``. Clusters of up to 48 registers within 80 um (T34) took
   625 leaves and 89 tree buffers fewer, and the latest pin came from 329.8
   to 313.5 ps. A higher slew aim (T33) or a sink slew of 40 ps (T32) left the
   clock slew close to its 40 ps limit or added cells.

Setup repair at placement.
   The setup repair at placement sized every cell of the design together
   (``Resized 37445 instances: 20289 up``), on paths that mostly met once
   the tree was built, and it put about 1,400 flip-flops on drives 3 and 4,
   which the flow bars. Without it (T40) the repair after the tree closes
   setup, no flip-flop is above drive 2, the layout has 226 fewer cells than
   T34, and the workload power falls by 0.48 mW. With the tree stage's slack
   still negative, the tree builder takes its buffers from the SLVT family
   (``the tree keeps to the families of BUFx10_ASAP7_75t_SL``), and the
   latest clock pin falls to 223.4 ps. Given that family as a list (T41),
   the builder made another tree with 48.5 ps of skew and +29.0 ps of slack,
   so no list is given. The routed slack still moved by tens
   of picoseconds with each repair setting (T35 to T39), so T40 was kept for
   its +74.3 ps, not the lower power of T36 and T39, which failed the cell
   count or the slack.
Power pricing.
   With the workload's port trace, the placement's repair and the tree stage
   weigh each net by its activity. At a weight of 1 (T43) the slew buffers of
   the placement's repair drew 2.660 mW against 2.985 in T40, the tree 2.170
   against 2.251 and the synthesized logic 0.09 mW less, for 10.537 mW in
   all. A weight of 3 (T44) let the tree builder take smaller cells, and the
   tree came 75 ps later with 1,939 hold buffers. The priced setup repair on
   global routes of T43 added 1,952 buffers for the last 24 endpoints, which
   put the layout 99 cells over the aim. A lower margin there (T45) left
   +42.8 ps, a move list without buffering (T46) still buffered, and power
   recovery (T47) changed no cell, since the global routes had no slack above
   the margin.

Estimate rules.
   The placement's repair on rule-based estimates (T48, T50) saw more load on
   long nets and added 1,600 more slew buffers, over the cell aim. T55 and
   T56 load the rules at the tree stage too, but the tree's own wire values
   for the clock layers (``set_wire_rc -clock``) take their place there
   (``EST-0324``), so the rules hold from global routing on. The repair on
   global routes then added 671 buffers instead of 1,952 (T43). With the
   rules in every stage and 60 ps of margin, T48 went from +70.5 ps on global
   routes to +44.2 ps routed and +35.6 ps at sign-off. With 75 ps, sign-off
   came from 10 ps below to 54 ps above the margin (T50, T55 to T58).

Weight after the tree.
   The trace lasts for one session, but the weight is kept in the database,
   so in T54 to T58 the repairs on global routes and on the routed layout
   still priced power, by the tool's default activity.

Tree threshold.
   The builder took every one of the 678 tree buffers of T55 from the SLVT
   family, and the 582 leaf buffers drew 1.676 mW, 0.625 mW of it internal.
   The LVT cell of the same size takes about a fifth less energy per edge
   (BUFx6f at the middle of its tables: 0.621 and 1.039 fJ rising and
   falling in SLVT, 0.529 and 0.915 fJ in LVT) and 4% less input
   capacitance. Each tree buffer goes to its LVT cell before the repair after
   the tree (T56), which then times the slower tree: the tree drew 2.011 mW
   against 2.173, the latest register clock pin came at 273.7 ps against
   231.8, the worst clock slew was 37.4 ps and the skew 39.4 ps at SS. T56
   met every aim at 10.319 mW.

Hold margin.
   Without the 5 ps hold margin (T57, T58) power moved by less than 0.02 mW
   either way, the spread of two layouts of nearly the same settings, so the
   margin stays.

scan_en tree.
   The tree of ``scan_en`` halves its groups until each holds at most 24
   loads, which leaves 12.6 loads a leaf on average and takes 584 buffers.
   Groups cut in proportion to the full groups that they hold take 299. On
   each of three placements with that tree (T51 to T53) the tree builder took
   the RVT family, and the latest pin came at 319 to 323 ps with more power,
   so the change was not taken.

4. Robustness draw
==================

The first draw laid commit eae2244 out at 4 threads through routing. Its
final DEF equalled the 8-thread one to the byte, and sign-off's timing checks
on it failed on the same four level-2 macro pins as the 8-thread run (``fail
slew/func/SS: 4 pins over; worst
u_level2.g_bank[0].u_sram.u_macro/raddr_in[1] 0.1038 ns``), whose nets detour
round the level-2 channel. The routed ECO had undone its second round and had
no more. With four rounds (commit dd5ab1e) its last round left no pin over the
limit, and the electrical check passed 13 of 13.

The first release commit, e7f0db9, was laid out again at 4 threads through routing.
Its final DEF equals that of the release run at 8 threads to the byte
(checksum 80a85b07c688), and ``signoff run signoff/bpe.toml --only timing``
on it passed every check of the group: parasitics, corners, slack (36 of 36),
clocks (16 of 16), electrical (13 of 13), sdc, constrained and exceptions.

The release commit b6c7765 was laid out the same way. Its final DEF equals
that of its release run at 8 threads and of trial T40 to the byte (checksum
807b0eed0abb), and the timing group passed on it again, 8 checks of 8.

The flow of the signed-off release was laid out as commit 59a5929, whose
layout inputs equal those of the release commit ce14698, at 4 and at 8
threads. Both final DEFs equal that of trial T56 and of the release run to
the byte (checksum eb9efa327ba6), and the timing and power groups passed on
the 4-thread one, 9 checks of 9. The release commit ce14698 itself was then
laid out from a clean checkout at 4 threads through routing. Its DEF is the
same (eb9efa327ba6), and the timing group passed on it, 8 checks of 8.

5. Open
=======

The latest register clock pin met its aim of 325 ps with the larger leaf
clusters (T34, 313.5 ps), fell to 223.4 ps without the placement's setup
repair (T40), and stands at 273.7 ps with the LVT tree (T56).

The standard-cell power of the workload met the aim of 5% below release 1.1
in T56, at 10.319 mW (5.1% below), after six attempts without the workload's
activity had missed it: taking the placer's buffers out (T28, +8.6%), barring
the largest flip-flop sizes (T29, +5.2%; T30, +5.7%), power recovery on
global routes (taken back by the repair), larger leaf clusters (T34, +4.2%)
and no setup repair at placement (T40, -0.3%). The release run of commit
ce14698 gave the same DEF and the same figures (run record of release 2.0).
The aim is met by 0.016 mW and the workload power goal by 9 uW, so a change
on the routed database must be judged on both again. The flip-flops' clock
pins (3.17 mW), the tree (2.01 mW) and the repair buffers on the long bus
nets (3.09 mW) still draw most of the standard-cell power. In the group
pipeline the valid bit of lane 0 is high in 81.6% of the workload's cycles
and that of lane 1 in 57.2% (activity of the release run's power check), so
clock gating of each lane's fields by its valid bit, an RTL change that was
not tried, could save part of the 0.8 mW that the pipeline's registers draw.
An earlier version of this section took the valid rate from the event
inputs (about 80%), which understated what that gating could save.

6. Not tried
============

Synthesis with the floorplan's wire loads, a second floorplan of the level-2
columns, partial placement blockages beside the level-2 channel, and clock
gating of the group pipeline's data fields by their lane valid bits, an RTL
change that would need its own review, were not tried. The scan_en tree of
full groups (T51 to T53) waits for a way to hold the tree builder's family,
and the tree stage on the extraction rules, which its own clock wire values
end, was not tried.
