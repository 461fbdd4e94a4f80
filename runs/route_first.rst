.. ==============================================================================
.. route_first.rst
.. First routed layouts to the final database and GDS
.. ==============================================================================

=====================
First routed layouts
=====================

1. Runs
=======

The synthesized netlist of the layout baseline (26,310 cells) was taken from
the floorplan to the final database, netlist and GDS by
``make -f tools/pnr.mk final`` four times, layout 1 on commit 09eed28 and the
others on commit f7e8e0d, working tree uncommitted. Each layout fixed what the one before it left. The
routed ECO of the flow runs after detailed routing in each of them. The
sign-off figures come from
``signoff run signoff/bpe.toml --only slack,electrical,clocks``, with
extracted parasitics and typical-only macro views, so every slack that passes
a macro is an estimate.

The layouts are listed in the following table.

======== ============================================================= ============================
Layout   Change from the one before                                    Record
======== ============================================================= ============================
1        Halo of 1 um, layer values of the global-route stage          Global-route overflow
2        M5 track along the outer side of every macro pin column       Router markers at macro pins
3        Back-to-back pairs 54 nm apart, scan_en live in the repairs,   This record
         tree built against 36 ps without the skew bound
4        Every clock gate upsized to ICGx8DC, skew bound of 50 ps       Clock tree
======== ============================================================= ============================

The skew bound was meant to stay from the first runs on, but layout 3 was
built without it by mistake. Layout 4 is the one that the flow now builds.

2. Layout 2
===========

The router left 12 markers, all spacing on M1 to M3 in two columns 16.8 um
tall at x = 89.30 and 228.19 um. Both are the backs of a level-1 and a
level-2 macro that the new pin rule had put 8 nm apart, so their obstructions
broke the spacing rule. Pairs that do not abut now keep at least 54 nm
between their backs. Sign-off passed every slack and clock item, and the only
open group was slew::

    fail slew/func/SS: 3681 pins over; worst load_slew53038/A 0.1911 ns (at most 0.07)
    fail slew/func/TT: 513 pins over; worst load_slew53086/A 0.1332 ns (at most 0.07),
      u_level3.g_word[7].g_field[0].u_gate.u_icg/SE 0.1288 ns (at most 0.07)

Every one of these pins hangs on the scan_en tree. With ``scan_en`` held by
case analysis the repairs took the slew at the tree's root as ideal and sized
nothing further down, while sign-off propagates the slew from the port's
driver. The global-route stage and the routed ECO now lift the case on
``scan_en`` for their repairs (see the scan-enable slew record).

3. Results
==========

The figures of the four layouts are given in the following table. Slacks
marked flow are the router's own extraction after the routed ECO.

=================================== ========== ========== ========== ==========
Figure                              Layout 1   Layout 2   Layout 3   Layout 4
=================================== ========== ========== ========== ==========
Global-route overflow (tracks)      72         166        494        384
Router markers after the ECO        1,332      12         0          0
Setup slack at SS, flow (ps)        none (1)   +63.8      +0.8       +21.4
Hold slack, flow (ps)               none (1)   +7.4       +7.0       +6.9
Setup slack at SS, sign-off (ps)    not run    +78.5      +6.8       +35.0
Hold slack, sign-off (ps)           not run    +7.4       +6.8       +7.2
Slew faults at SS, sign-off         not run    3,681      3          4
Slew faults at SS, flow             not run    7          10         1
Standard cells                      no count   no count   55,042     56,580
Design area (um2)                   no count   12,343     12,351     12,476
=================================== ========== ========== ========== ==========

(1) The route did not close, so the ECO stopped before extraction.

Hold is judged at FF. On layout 3 the sign-off slew faults were a
write-mask tie net of level-2 bank 6, whose route climbs from the gap to the
north edge and back into the channel (250 ps at SS). On layout 4 they are two
write-mask tie nets of level-2 bank 4 (228 ps at SS, 176 ps at TT). Every
slack item passed on layouts 2 to 4 in both modes, and every clock item on
layouts 2 and 3.
The picture of layout 4 is ``build/pnr/reports/route.png``. Its wire is
570,000 um, of which 85,100 um on M5, 109,200 um on M6 and 31,200 um on M7.

4. Open items
=============

Sign-off finds four slew faults on layout 4, on two write-mask tie nets of
level-2 bank 4, where the flow's own extraction sees one at 80 ps. The tie
cells of the level-2 pairs stand in the gap, since their channels carry a
hard blockage, and their nets cross the most crowded columns of the die. A
tie cell beside the channel mouth of each level-2 pair, or a repair of these
nets before detailed routing, is the next step. The global route of layouts
3 and 4 still ends with 384 to 494 tracks over the adjusted capacity, all of
them with free tracks, and detailed routing closed on both. The full sign-off
(routing, antenna, power, drop, DRC and LVS) was not run on any layout.
