.. ==============================================================================
.. design_review.rst
.. Design-review findings and their coverage
.. ==============================================================================

===================
BPE design review
===================

1. Review
=========

The architecture plan was reviewed before any design work by reviewers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it and recomputed its budgets, and each finding is a
fault that they showed with a failing case.

2. Findings
===========

The plan was fixed for every finding, and no requirement was eased. The
findings are listed in the following table with the fix now in the plan and
the run or check that covers each one. Runs named ``+test=`` are runs of the
top-level testbench, and sign-off checks are named by their check names.

===== ============================================== ======== ========================================== ====================================
Item  Failing case                                   Severity Fix                                        Covered by
===== ============================================== ======== ========================================== ====================================
R1    With one ready register per link, a split      High     One ready register drives both readies,    ``+test=workload``
      leaves the dequeue buffer an entry ahead, the           high when both skid buffers can take an    (``uniform_events_per_kcycle`` at
      two readies then fall in different cycles, the          event.                                     least 1,600) and ``+test=ordering``
      heads come from different acceptance edges,                                                        (repeated splits, readies equal in
      and every later group issues alone (1.0 events                                                     every cycle)
      per cycle on uniform ids).

R2    A dequeue of queue q with its flag waits on a  High     Events apply in the order first presented, ``+test=ordering`` (this sequence,
      low ready, the enqueue of q with its flag is            with one age bit per link, and enqueue     checked against the scoreboard)
      presented a cycle later, both are accepted on           first only for events first presented in
      one edge, and the merge applies the set before          the same cycle.
      the clear, so q holds data with its bit clear.

R3    A lone enqueue to level-3 node 5 on lane 0 and High     Pseudo-updates join the other lane like    ``+test=pseudo`` (readback and
      a readback of node 5 on lane 1 both read and            events and are folded into the combined    enable change beside a lone event to
      write node 5, and the 64 bytes of the enqueue           update from the level where the nodes      the same level-3, level-4 and
      are lost. An enable announcement beside an              meet.                                      level-5 node)
      event to the same port gives two bus entries.

R4    At ``L3_ENTRIES`` = 32, nodes 10 and 11 share  Medium   Write enable and node-id forwarding per    ``make bench-l3-32`` and the runs at
      a word, and a whole-word write from either              node field. Cells are counted at both      64, and the counts at both values in
      lane, or a write of node 10 forwarded while             values at the first synthesis, and the     the first synthesis run record
      node 11 changes, overwrites the other half.             planned size is corrected if neither comes
      Storage and read multiplexers are equal at 32           near it.
      and 64, so the parameter may not move the
      size.

R5    The stage table had no cycle for the bank      Medium   Stage B added for the bank address         ``+test=hazards`` (one node at each
      address registers. With the read latched one            registers, no bank register on the write   level repeated at distances of 1 to
      edge later than the table said, a write                 path, level 5 on the bus in cycle 10,      6 groups) and ``latency_cycles``
      latched on the same edge as a read four groups          forwarding depths of 3 (level 1) and 4     from ``+test=banked``
      later is neither read nor forwarded, and node           (level 2).
      0 ends at +64 instead of +128.

R6    Port enables, scrub settings and the injection High     That control state is held in main-domain  ``+test=reset_ring`` (mid-traffic
      mask were ring registers, so a ring reset in            registers cleared only by ``rst_n`` and    with a port disabled, bus checked
      mid-traffic re-enabled a disabled port or               written through the command crossing.      against the scoreboard)
      disabled all four.

R7    A synchronised ring reset dropped the flit     High     ``ring_rst_n`` is synchronous to           ``+test=reset_main`` and
      presented in the first cycle after release,             ``ring_clk`` and timed like the ring       ``+test=reset_ring`` (an access in
      and both readies stayed high for two edges              ports. ``rst_n`` gates both readies at the the first cycle after each reset),
      after ``rst_n`` fell.                                   pins.                                      and a bench assertion in every run
                                                                                                         that no transfer completes during a
                                                                                                         reset

R8    At 2.0 events per cycle every lane slot is     Medium   A readback or announcement that has waited ``+test=pseudo`` (readback and
      used, so a readback does not complete and a             64 cycles holds the ready register low for enable change in saturated
      port-enable change is not announced.                    one cycle. Scrub takes free slots only.    bank-disjoint traffic, within the
                                                                                                         bound that the run prints)

R9    After a main reset alone in mid-traffic, a     Medium   The queue manager is reset with the engine ``+test=reset_main`` (mid-traffic)
      dequeue of 64 bytes wraps a backlog to                  (BPE integration notes, section 6.1).      and ``+test=saturation`` (underflow
      268,435,392 and strands a nonempty queue.               Backlogs saturate at 0 and at 2^28 - 1,    and overflow, counters read over the
                                                              and each saturation is counted.            ring)

R10   A level-5 word whose clock gate stays closed   Medium   Every clock gate's enable includes its     Sign-off ``gatesim`` (random and
      through a synchronous reset keeps its old               domain's reset and the SRAM clear.         all-ones starts) and the four-state
      backlog, and gate-level simulation from a                                                          reset simulation
      random start fails.

R11   OpenSTA applies the most specific derate, so   Medium   Derates multiply, giving 1.092 late on     ``scripts/check_derates.py`` (macro
      the macros took 1.10 without the aging factor,          cells and 1.144 on the typical-only macro  cells included) and the aged-slack
      and their read arc came to 239.8 ps instead of          views at SS, and 0.95 and 0.90 early.      report
      249 ps.

R12   At 1.345 pJ an edge, a macro clock pin draws   High     Each macro clock is gated by its bank's    Sign-off ``power`` and ``ir`` on the
      2.15 mW when clocked every cycle, 103 mW for            read or write enable, and the grid is      first routed layout, with the
      the 24 macros on top of the stated 29.6 mW,             sized for the Liberty power plus the       figures in its run record
      and the power budget left it out.                       stated macro power.

R13   79 um of macros and five 14 um channels take   Medium   Hard-blocked channels of about 5 um, outer Sign-off ``placement`` (tap rule) in
      149 um a wing, so the two wings leave 37 um of          macros flush with the west and east core   the early run of CI, and
      the 335 um core for the intake, the event pins          edges, level-2 banks paired in stacked     ``scripts/check_floorplan.py``
      and the clock entry. Rows shorter than 14 um            columns, widths derived by the floorplan
      beside a macro get no tap.                              script.

Note  Registers on port paths must lie within the             Port registers stand beside their pins,    Sign-off ``clocks`` on the first
      window that sign-off gives ASAP7 around the             and the tree keeps them near the mean      routed layout
      mean clock arrival, the larger of 5% of the             arrival (BPE design specification, section
      period and 30 ps (62.5 ps at ``clk``), which            8).
      is tighter than the 80 ps skew target.
===== ============================================== ======== ========================================== ====================================

The results of the covering runs and checks are kept in the run records.

3. Faults found after the review
================================

The testbench and the flow's checks found the faults in the following table
after the review. Each fix is in the RTL or the flow, and the item that changes
the plan (T2) states its new rule in the BPE interface specification.

===== ============================================== ======== ========================================== ====================================
Item  Failing case                                   Severity Fix                                        Covered by
===== ============================================== ======== ========================================== ====================================
T1    The R2 sequence presented while the main       High     The age bit has no reset and follows the   ``+test=ordering``
      domain is still in its synchronized reset:              link alone.
      the dequeue loses its age and the merge
      applies the set first.

T2    Every pair splits on one level-1 bank, and a   Medium   An urgent pseudo-update holds ready low    ``+test=pseudo`` (readback under
      level-1 readback of that bank waits without             until both buffers drain, which leaves an  split pairs on its bank)
      limit, because one cycle of low ready leaves            empty slot in the next cycle.
      the newer half of each split on lane 1's bank.

T3    A ring reset clears the held command while the Medium   The held command address and data have no  ``+test=reset_ring`` at the rated
      main domain still samples it (seen at ``clk``           reset. The crossing still needs the main   clocks, also run at ``clk`` periods
      periods of 4.5 ns and above), so a wrong                side to drop its acknowledge within one    of 4.5, 5 and 8 ns, below that ratio
      register is written.                                    ``ring_clk`` cycle, so ``clk`` must run at (first testbench run record)
                                                              four or more times the ``ring_clk``
                                                              frequency at every ring reset and for one
                                                              ``ring_clk`` cycle after it (BPE
                                                              integration notes, section 3). With a
                                                              slower ``clk`` a write that follows a
                                                              one-edge ring reset can be lost.

T4    The scan_en buffers built after the power      Medium   The stitching script connects new cells to The placed-design checks in CI
      grid have no supply connection.                         the supplies.
===== ============================================== ======== ========================================== ====================================

The change of T2 alters the plan, so it was reviewed in the same way, by a
reviewer with no part in it who was given the requirements, the plan and the
change. The faults found are given in the following table.

===== ============================================== ======== ========================================== ====================================
Item  Failing case                                   Severity Fix or reason for none                     Covered by
===== ============================================== ======== ========================================== ====================================
T2a   A request withdrawn while the hold is set      Medium   The hold also ends when no pseudo-update   ``+test=pseudo``, ``+test=reset_main``
      leaves the hold on, and ready is then high              is requested. In this design only a main
      every other cycle (1.0 events per cycle).               reset withdraws a request, and it clears
                                                              the hold too.

T2b   The slot that the hold frees goes to a newer   Medium   From release 2.2 the requests stay urgent  ``+test=pseudo`` (the
      announcement, and the readback that set the             until none waits and the hold is asked for urgent-sequence model and its cases)
      hold then waits on split traffic of its bank.           again after each grant, so the readback
                                                              takes a later freed slot. In releases 2.0
                                                              and 2.1 the urgency repeated every 64
                                                              cycles and a grant restarted it.

T2c   Port-enable changes every ring cycle take      Low      From release 2.2 the readback follows the  ``+test=pseudo`` (a readback among
      every freed slot ahead of an urgent readback.           announcements ahead of it, each within     repeated ``PORT_ENABLE`` writes)
                                                              five counted cycles. Commands are accepted
                                                              at most every 48 clk cycles at the rated
                                                              clocks, and four announcements take 16. In
                                                              releases 2.0 and 2.1 each grant restarted
                                                              the readback's wait, and it could wait for
                                                              ever.
===== ============================================== ======== ========================================== ====================================

The review computed worst waits of 68 to 75 cycles, which releases 2.0 and
2.1 do not meet because a grant restarts the wait of the others. In release
2.2 the worst waits from a command taking effect to the issue are 67 cycles for
a readback with nothing else pending (69 when every pair splits on its bank),
67, 71, 75 and 79 for four announcements at once, and 83 for a readback behind
four announcements at the rated clocks. The throughput and latency figures are
unchanged (section 7).

4. Second review of the plan
============================

A second review read the plan against the requirements again, without running
anything, and each case below held for the plan as written. The specification
now settles each one, and the RTL changed only for S4. The cases are given in
the following table.

===== ============================================== ======== ========================================== ====================================
Item  Failing case                                   Severity Fix or reason for none                     Covered by
===== ============================================== ======== ========================================== ====================================
S1    A split leaves two enqueues waiting beside one High     None needed in the RTL. The second event   ``+test=ordering`` (this sequence and
      dequeue, all for one empty queue. Pairing the           joins a group only when it is the other    its mirror, the queue and its
      buffer heads applies the dequeue between the            link's head and next in presentation       ancestors checked on the bus and by
      two enqueues, and the queue stays active with           order, so the older enqueue issues alone.  readback)
      a false backlog.
S2    A main reset empties every node but sends no   Medium   The interface specification requires the   Scheduler view in every run, compared
      bus update, so a scheduler that is not reset            scheduler's node state to be reset with    with the scoreboard at the end and
      keeps selecting nodes that no longer hold               the engine and the queue manager, and the  after the main reset of
      traffic.                                                bus stays silent until ready rises.        ``+test=reset_main``
S3    A ring reset alone clears a ring-side copy of  Medium   None needed. The status copy is not        ``+test=reset_ring`` (a read at the
      the port enables, and a read in the first               cleared by a ring reset, so the first      first edge after each of nine ring
      ring cycle after it returns a false value that          read returns the main-domain value.        resets)
      a read-modify-write then writes back.
S4    An uncorrectable read is undefined. Rewriting  High     An event update fails active: bitmap all   ``+test=ecc`` (the sequence at levels
      the raw bitmap with fresh check bits hides the          ones before its own operations, node       1 and 2, scrub and readback of a bad
      fault, and a later empty transition of another          reported active, a set carried up. A       word, forwarding behind a dropped
      child clears the node while a queue still               pseudo-update that reads such a word       pseudo-update)
      holds traffic.                                          writes nothing and is not forwarded.
S5    Skid buffers absorb a single cycle of low      Medium   None needed since T2. The urgent hold      ``+test=pseudo`` (pairs split on
      ready, so a readback of a bank that every pair          lasts until both buffers drain, and the    bank 3 beside a readback of that
      splits on never gets a slot.                            slot follows within three cycles.          bank, the bound as an assertion)
S6    A second ring command meets a busy crossing    Medium   None needed in the RTL. The write gets     ``+test=reset_ring`` (30 bursts of
      and is either lost or overwrites the first, so          status bit 1, changes nothing, and the     back-to-back commands of every kind)
      software reads one node's backlog as                    first command completes with its own
      another's.                                              address and data.
===== ============================================== ======== ========================================== ====================================

5. Review of release 2.0
========================

The changes of release 2.0 to the placement flow, the clock tree, the tie
cells and the spare cells were reviewed by a reviewer who had no part in them.
The review read the scripts and the design specification, and timed the
routed trial T16 of the recovery run record at SS. The cases found are given
in the following table.

===== ============================================== ======== ========================================== ====================================
Item  Failing case                                   Severity Fix or reason for none                     Covered by
===== ============================================== ======== ========================================== ====================================
V1    With 40 ps of setup margin after the tree,     High     The repairs after the tree and on global   The goal on ``setup_slack_ns`` in
      trial T16 met +69.7 ps on global routes and             routes keep 60 ps. The release run of      the sign-off configuration, in
      +25.3 ps routed, short of the 62.5 ps aim.              release 2.0 gave +72.9 ps.                 ``make signoff``
V2    Trial T16 added 19,449 cells, over the limit   Medium   The release run of release 2.0 added       ``make census`` in ``make signoff``
      of 19,154.                                              18,192 cells.
V3    A shared tie in the centre gap, beyond the     Medium   Every tie below the top of its macro       The sign-off electrical check on the
      facing level-2 column, routed 122 um to its             column moves to its channel mouth before   routed layout
      pins, and a tied pin reached 53.2 ps of slew.           the ties are shared.
V4    The design specification cited a recovery run  Medium   ``runs/recovery.rst`` records the trials.  Run records
      record that did not exist.
V5    The census counted the 48 spare ties as spare  Low      The spare count leaves the ties out.       ``tests/test_census.py`` (spare
      cells, so 33 clusters would pass 400.                                                              count) and ``make census``
V6    A change that uses a spare flip-flop leaves it Low      The design specification (section 11.4)    The scan shift simulation of that
      off the scan chains, which breaks full scan.            requires the change to splice it into the  change's layout
                                                              nearest chain and update the chain file.
V7    The design specification called every net into Low      Section 8.1 now tells trunk and leaf nets  The clock report on the routed
      a clock gate a trunk net, but six gates drive           into gates apart.                          layout
      register clock pins directly.
===== ============================================== ======== ========================================== ====================================

The larger leaf clusters and the removal of the setup repair at placement
(recovery trials T34 and T40) changed the clock tree again and had a second
review by a reviewer who had no part in them. It read the flow, the design
specification and the logs, reports and sign-off results of trial T40, whose
routed DEF equals that of the release 2.0 run. The cases found are given in
the following table.

===== ============================================== ======== ========================================== ====================================
Item  Failing case                                   Severity Fix or reason for none                     Covered by
===== ============================================== ======== ========================================== ====================================
V8    Nothing in the flow sets the tree's threshold  Medium   The design specification (section 9.2)     The clock report and sign-off's
      voltage. With the same tree settings T34 built          states that the builder picks the family.  clock, electrical and slack checks
      all 736 tree buffers in RVT and T40 all 754 in          A given SLVT list (T41) built a tree with  on every layout, and the census's
      SLVT, 90 ps earlier.                                    +29.0 ps of setup slack, so the builder's  clock power
                                                              choice is kept.
V9    Section 9.2 called the flip-flops RVT, the     Low      Corrected: 458 flip-flops are LVT or SLVT, ``make check-slvt``
      SLVT share 6% and only the ``clk`` tree SLVT.           the share is 8.3%, both trees are SLVT.
V10   The banner of the placement repair script      Low      Banner corrected.                          None needed
      still named a setup repair.
V11   The tree's arguments, layout settings, stood   Low      Moved to the flow configuration; the       The DEF checksum of the release
      in the make include of the tool.                        routed DEF is unchanged.                   placement (recovery run record)
V12   The repairs size 88 clock gates back to drive  Low      Sections 8.1 and 8.3 describe the sizes    The clock report's slew and
      4 or less and put a buffer after each macro             and stages that are built; the worst       insertion checks
      gate, against sections 8.1 and 8.3.                     clock slew at clock pins is 36.3 ps.
V13   Section 9.3 said that the tree puts input      Low      Restated: the registers lie within the     Sign-off's hold slack on the port
      registers before the mean arrival and output            window, and the hold repair pads the port  paths
      registers after it; 292 of 362 bus registers            paths that need it.
      lie before it.
===== ============================================== ======== ========================================== ====================================

The review found the clock slew at clock pins (36.3 ps worst), skew,
insertion, port window (6.6 ps against 62.5 ps), hold at FF (+5.8 ps), the
clock-gate enables and the setup slack sound, and confirmed that no flip-flop
is above drive 2. It did not judge whether SLVT cells age or vary more than
the uniform derates model, since the kit gives no data on that.

The review found the unbuffer step, the tie grouping's arithmetic, the port
register window and the spare reach sound. It did not check the power figures
or the gating checks of release 2.0, which the sign-off run covers.

The flow change for the power aim (recovery trials T42 to T58) prices the
workload's power in placement and the tree stage, takes the wire estimates
from the extraction rules, moves the tree cells from SLVT to LVT and raises
the setup margin to 75 ps. It changed the clock tree again and had a third
review by a reviewer who had no part in it. The review read the two commits
of the change, the design specification, the recovery run record, the
integration notes and the logs, reports and sign-off results of trial T56 and
of the 4- and 8-thread layouts of the change, and timed the clock slew of T56
at SS. The cases found are given in the following table.

===== ============================================== ======== ========================================== ====================================
Item  Failing case                                   Severity Fix or reason for none                     Covered by
===== ============================================== ======== ========================================== ====================================
V14   The tree stage loaded the extraction rules and Medium   The tree stage no longer loads the rules,  The routed DEF checksum
      then set its clock wire values, which ended             and the flow, its notes and the recovery   (eb9efa327ba6), unchanged by the fix
      them (``EST-0324``), so the repair after the            run record state that they hold from       (recovery run record)
      tree ran on the platform's values, against              global routing on.
      the change's own description.
V15   The configuration derived the 75 ps margin     Low      Section 9.4 and the configuration give     The goal on ``setup_slack_ns`` in
      from a 25 ps loss between global routes and             the spread that the trials showed, 10 ps   the sign-off configuration
      the routed layout that the logs do not show             below to 54 ps above the margin.
      (T56 lost 8.2 ps, T57 gained 9.4 ps).
V16   The power weight stays in the database, so the Low      Section 6.6, the tool notes and trial      None needed
      repairs on global routes and on the routed              T54's row describe it.
      layout still price power, by the tool's
      default activity, against the notes.
V17   The design specification still called the tree Medium   Sections 6.6, 8.1, 8.3, 9.2 and 9.4        The clock report and the census of
      SLVT with its latest pin at 223.4 ps, the SLVT          describe the LVT tree, the pricing and     the release run
      share 8.3% and the margin 60 ps, and the swap           the margin. The swap replaces the fix of
      reversed the fix of V8 without a row.                   V8, since every tree cell is now LVT
                                                              whichever family the builder takes.
V18   The integration notes gave release 1.1's clock Medium   Sections 3 and 9.3 take the figures of     ``make handoff`` with its view check
      arrivals, and input margins of release 2.0              the release run and of its hand-off view   on the release layout
      measured on the SLVT tree. The later LVT tree           check.
      raises the hold margins of the event inputs
      at SS by about 4 ps (estimate).
V19   The tree is built to a 36 ps slew aim and then Low      Section 8.1 states the guard band of       The clock report, which reads every
      made slower. The worst clock transition at SS           2.6 ps at clock pins, and the routed ECO   pin of the tree, and sign-off's clock
      at clock pins is 37.4 ps (``ring_clk``), 2.6            sizes up the driver of any tree net that   slew check on every layout
      ps inside the 40 ps limit.                              reads over 39 ps on sign-off's
                                                              extraction.
V20   The flow commit cited trial T56 before the     Low      The record landed with the third series    Run records
      recovery run record held it.                            (commit 178ef24).
===== ============================================== ======== ========================================== ====================================

The review found the layouts of the change equal at 4 and 8 threads, the port
trace equal to the sign-off's power workload (same test, seed and period),
every tool command of the change in the tool folder, and the skew, port
window (8.8 ps), hold at FF (+9.5 ps), cell count and power of T56 within
their limits and aims. It noted that the power goal is met by 9 uW, so a later
change on the routed database may open it again. It did not run the view
checks, judge whether LVT cells age differently from SLVT, check the clock
slew at FF with its own timing, or measure what the power weight does on
global routes.

6. Review of release 2.1
========================

The readback-status change of release 2.1 (BPE interface specification,
section 6.5) was reviewed before its ECO stage ran, by a reviewer who had no
part in it. The review read the rule, the patched RTL, the edit list and its
generator, and worked the cases of the change's tests and the one-cycle
meetings of section 6.5 through them, partly by simulation of a scratch bench
and of the edited netlist. The cases found are given in the following table.

===== ============================================== ======== ========================================== ====================================
Item  Failing case                                   Severity Fix or reason for none                     Covered by
===== ============================================== ======== ========================================== ====================================
V21   The first edit list set the changed input of   High     The generator now proves every kept input  Sign-off's equivalence and RTL checks
      ``ring_out_data[2]`` as S & !(L & H) with H a           and product by an equivalence check        on the ECO layout, and the
      ``clk``-domain merge term. A read of                    before taking it, takes product nets only  generator's own simulation of the
      ``READBACK_STATUS`` returned bit 2 as 0 and             from the register's clock domain, and      edited netlist
      passing flits lost data bit 2 in 185 of 4,096           justifies patterns through the new
      patterns. Random patterns never met the                 register's path. The kept input is now
      read-address decode, so any rarely true net             S | (L & H) with H a product of two
      qualified.                                              ring-domain nets.
V22   A write of ``READBACK_CMD`` with a valid level Medium   The bit reads through ``done``, which the  ``ecc`` (a replacing command while
      did not clear the bit, because the result's             write clears, so backlog and bitmap keep   the bit is set, in both directions)
      clock gate opens only on a result or a bad              their release 2.0 behaviour. The           and the scoreboard's check that a
      level. The ring read 110 while the new                  testbench found the same case.             pending readback shows the bit clear
      readback was pending.
V23   The level-2 fold term can never fire, since a  Low      The level-2 bit is lane 1's dropped read,  The bench check that a level-1 or
      level-2 pseudo-update issues only beside                as at level 1. The model refuses a         level-2 readback never folds in, and
      another bank, yet it took a spare flip-flop,            level-1 or level-2 pseudo-update on lane   the model's error on such a group
      5 gates and taps on the level-2 forwarding              0's bank.
      path.
===== ============================================== ======== ========================================== ====================================

The review found the four spare flip-flops of the first list on the right
clock leaves (the readback result's gate, the status snapshot's gate, ``clk``
and the ring's status-copy gate), the scan splices in chains of their own
clock domain, the status crossing built as in release 2.0 and listed, and the
new scan links' hold met by at least 18.1 ps (estimate on placement
parasitics). It did not run an equivalence check, a gate-level simulation, the
scan shift of the edited netlist, the ECO route or sign-off.

6.1 Second and third reviews of release 2.1
-------------------------------------------

The result bit's move to the free-running clock and the gate change of trial
20 were reviewed by a reviewer who had no part in them, and a third review
read a form of the result bit that takes level 2's flag by ``readback_level``
(run record of the readback-status ECO, trials 23 to 27). The second review
compared the moved register with the gated form as a shadow register over the
twelve runs of the patched bench (no difference after reset), worked the cases
and meetings of section 6.5, traced the three spare flip-flops' clock, scan
enable and chain nets, and compared the new cones with the patched RTL over
every value of their register inputs. Its equivalence-checker run on the edited netlist
ended inconclusive after 9 minutes and counts as no result. The third review
kept the old form as a shadow signal through the patched bench and a stress
bench of 2.4 million cycles, with no mismatch. The cases found are given in the
following table.

===== ============================================== ======== ========================================== ====================================
Item  Failing case                                   Severity Fix or reason for none                     Covered by
===== ============================================== ======== ========================================== ====================================
V24   The reset term of the result bit's enable and  Low      None needed: the reset also clears         The hand-made mutant
      clear cannot be seen at the ports, since the            ``done``, which sets again only at an      ``reset_clear_removed``, listed as
      bit reads through ``done``                              edge that loads the register               unobservable with this reason
V25   The spare flip-flop's output reached its scan  Low      None in release 2.1. The gate change of    Trial 22's sign-off slew and hold
      successor, 1 um away, through buffers of two            trial 22 differs, and its wires pass the   checks; listed in the run record
      clusters, about 40 um of wire                           slew and hold checks
V26   Three spare cells (two inverters and a buffer) Low      None in release 2.1; listed as a cost to   Spare check of the ECO layout (at
      take the level-1 dropped read where one buffer          later changes                              least 400 unused within reach)
      would serve
V27   Taking level 2's flag by ``readback_level``    Medium   Not adopted. Had it been, the bench would  The third review's shadow check
      holds only because one readback is in flight            need a check that the level of a taken     (2.4 million cycles, no mismatch)
      and a command drops the offer in the cycle              result equals ``readback_level``, and
      after it, logic far from the line                       the comment the converse of its claim
===== ============================================== ======== ========================================== ====================================

6.2 Fourth review of release 2.1
--------------------------------

The final gate change (run record of the readback-status ECO, trial 28) and
the stage's routing of a tap on a net with wires from V5 up were reviewed as a
whole by a reviewer who had no part in them. The review applied the edit list
to the routed netlist of release 2.0 and proved the four changed register
inputs equal to those of the reference netlist by a SAT miter of their cones
(registers matched by name), which failed, as it must, on a mutant with one
input moved. It evaluated each tapped net of release 2.0 over its own support,
traced the three spare flip-flops' clocks, scan enables and chain splices and
walked all 9 chains of the chain file, and traced the branch of ``net39300``
shape by shape in the routed trial. It repeated the whole-layout DRC on the
spliced DEF and on two copies with an added V1 via beside the old one on the
driver's pin. The cases and one-cycle meetings were worked on paper against
the RTL, and nothing was simulated. The cases found are given in the following
table.

===== ============================================== ======== ========================================== ====================================
Item  Failing case                                   Severity Fix or reason for none                     Covered by
===== ============================================== ======== ========================================== ====================================
V28   None in the gate change. The taps, clocks,     None     None needed                                Sign-off's equivalence and RTL checks
      scan enables and splices of trial 28 are                                                           on the ECO layout
      right, and V26 no longer holds: the level-1
      dropped read takes one OA21x2
V29   The stage check set apart every router marker  Low      Only shorts and minimum-area faults on M1  The stage check on DRC reports with a
      between a branch net and its twin. A branch             are set apart; a cut spacing or any other  cut spacing, an M2 short and another
      via 12 nm from the old V1 cut would have                marker between the two now fails it        net's short against the twin (each
      passed the router's count, though the                                                              counted), and the whole-layout DRC,
      whole-layout DRC flagged it                                                                        which flagged both perturbed copies
V30   The whole-layout check counts markers only,    Low      None in release 2.1: an open fails         Sign-off's LVS and routing checks;
      and a branch that stops short of its pin would          sign-off's LVS and routing checks, which   listed in the run record
      pass the stage's ten checks                             passed on trial 28
V31   The stage routes every tapped held-layer net   Low      The generator now stops when it taps such  The generator run with the branch
      from its driver, but the generator measured             a net without a branch line                line removed and held nets ranked
      reach from the driver only for nets on a                                                           first, which stopped
      branch line
V32   The specification, run record, pending list,   Low      Brought to trial 28 and its release run    Release record of release 2.1
      README, V25 and V26 still described trial 22
===== ============================================== ======== ========================================== ====================================

The review did not run the equivalence check of the whole edited netlist, any
simulation, timing, LVS, sign-off's DRC, the mask comparison or the generator.

7. Review of release 2.2
========================

The urgency change of release 2.2 (BPE interface specification, section 6.4)
was reviewed by a reviewer who had no part in it, from the requirements, the
plan, the rule and the patched RTL. The review worked saturated bank-disjoint
traffic, pairs split on a readback's own bank, commands at every offset inside
an urgent sequence, replaced, invalid and withdrawn readbacks, the SRAM clear
and a main reset in mid-sequence, mostly by simulation of a bench of its own at
clock ratios from 4 to 8, and searched for the largest share of held cycles
that a ring master can force (9.0% found, with no sequence that starves the
events). The cases found are given in the following table.

===== ============================================== ======== ========================================== ====================================
Item  Failing case                                   Severity Fix or reason for none                     Covered by
===== ============================================== ======== ========================================== ====================================
W1    A ``READBACK_CMD`` that takes effect in the    Medium   The hold is asked for only while an        ``+test=pseudo`` (a readback
      cycle in which the readback it replaces issues          announcement is pending or a readback can  replaced in its issue cycle, with
      waits for that one's result, while the hold             issue, and again after a request register  scrub on, also run at clk periods of
      was asked for in every cycle with an empty              that is empty or holds a scrub. The case   1.3 and 1.344 ns), and the
      request register. Ready stayed low 9 cycles, 7          then holds ready 2 cycles and grants no    reviewer's case
      of them after the buffers had drained, and              scrub. 6.4 states that such a readback
      scrubs took two held slots.                             asks for no hold.

W2    The wait counter wraps while requests stay     Low      None: one cycle without acceptance per 64  The urgent-sequence model of
      urgent, so its 64th cycle asks for one more             cycles of a long urgent sequence, with no  ``+test=pseudo``, which allows it
      held cycle, which can fall after the buffers            event lost. 6.4 states it.
      have drained.

W3    6.5 said that a replacement keeps the wait of  Low      6.5 now states both cases.                 ``+test=pseudo`` (replacement cases)
      any pending readback, but one that has issued
      is in flight and its replacement starts its
      own wait.
===== ============================================== ======== ========================================== ====================================

The review did not check the gate change, the ECO netlist, sign-off or any
gate-level simulation. Its fix proposal for W1 was one of several forms, and
the form in the RTL keeps the change within five more spare cells. The
testbench's case of W1 at a 1.3 ns clk period found the counter's 64th cycle
still asking for a hold there, which the final form also removes.
