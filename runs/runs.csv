run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth_first,2026-12-19,ae8e507-dirty,synth,44,0,,,,26425,9047.5,L3_ENTRIES 64 (kept); slack by the layout estimate; cells without macros; area with macros
synth_first_l3_32,2026-12-19,ae8e507-dirty,synth,48,0,,,,26138,9028.3,L3_ENTRIES 32; slack by the layout estimate; cells without macros; area with macros
place_first,2026-12-19,ae8e507-dirty,place,33.2,0,-3.7,259,,,11786,first placement; scan outputs got a kept buffer next to the last flop and broke the slew limit
place_ties,2026-12-19,ae8e507-dirty,place,-3.2,-3.2,-4.2,1389,,,11820,one tie cell per macro; the repair added 1704 buffers behind them; rejected
place_legalisation,2026-12-19,ae8e507-dirty,place,-20.3,-109.3,-3.8,695,,52130,11793,placement overflow 0.05 and a second repair after legalisation; kept
place_l2_channel,2026-12-19,ae8e507-dirty,place,-29.1,-379.8,-10.9,631,,,11794,level-2 channels at 7.2 um; overflow stayed over the inner columns; rejected
synth_second,2026-12-19,ae8e507-dirty,synth,-8,,,,,26437,9066.7,L3_ENTRIES 64 (kept); RTL with registered syndrome; slack by the layout estimate; cells without macros; area with macros
synth_second_l3_32,2026-12-19,ae8e507-dirty,synth,-9,,,,,26407,9081.3,L3_ENTRIES 32; RTL with registered syndrome; slack by the layout estimate; cells without macros; area with macros
place_repair_timing,2026-12-19,ae8e507-dirty,place,64.0,0,-2.1,1879,,52914,11935,setup repair after legalisation rebuilt the ripple-carry adders (-112.7 ps before); kept; the placement baseline
place_l3_32,2026-12-20,46b570b-dirty,place,97.5,0,-0.1,,,51958,11832,L3_ENTRIES 32 placed to count cells; 64 kept
place_checks,2026-12-20,725b546,place,75.4,0,-1.2,2686,,53557,11926,committed RTL; scan_en buffers connected to supplies; rst_n bound timed; placed netlist proved equal to the RTL
bench_first,2026-12-20,e9b89e8,bench,,,,,,,,ordering run fixed (age bit during reset); urgent hold until drained; held ring command kept through ring reset
ci_91817be,2026-12-20,91817be,place,59.2,0,0.7,1206,,50764,11745,CI from a clean clone; synthesized logic cells 26240; placed netlist equal to the RTL; 9.5 minutes
scan_reset_checks,2026-12-20,6cb7f4c-dirty,place,71.0,,-2.0,2445,,,,chains end on reset flops; reset check 3 of 3 on the placed netlist; scan shift 9 of 9 (4 threads)
route_cts_first,2026-12-20,09eed28-dirty,grt,26.8,0,7.9,3730,,,12393,clock tree with hook repair at both corners; overflow at the east centre-gap edge; see route_congestion
route_macro_halo,2026-12-20,09eed28-dirty,grt,2.6,0,7.2,3288,,,12328,macro halo 10 to 1 um; overflow stayed over the inner level-2 column; kept
route_layer_adjust,2026-12-20,09eed28-dirty,grt,30.4,0,7.1,151,,,12306,global-route layer adjustments M4 15% and M5 to M7 5 to 10%; kept
route_scan_enable,2026-12-20,09eed28-dirty,grt,40.2,0,7.0,174,,,12282,scan_en tree released from dont_touch before global route; 113 slew faults to 0; kept
route_grt_repair,2026-12-20,09eed28-dirty,grt,103.0,0,8.1,72,,,12264,M4 10% and M5 to M7 5%; repair_design after the last repair at global route; routed from here
bench_mutants,2026-12-20,06f2904-dirty,bench,,,,,,,,new cases and run lanes; default draw 27 of 30 and 19 of 20 caught (26 and 18 before); survivors 4 20 22 90 left with reasons
route_macro_pins,2026-12-20,09eed28-dirty,route,,,,72,1332,,,first detailed route; M5 track on the inner side of the R0 pin columns; 1300 markers at the level-1 pins; route did not close
route_back_gap,2026-12-20,f7e8e0d-dirty,final,78.5,0,7.4,166,12,,12343,pins on the outer M5 track; 12 markers between pairs 8 nm apart; sign-off slack and clocks pass; 3681 slew faults on the scan_en tree
route_scan_live,2026-12-20,f7e8e0d-dirty,final,6.8,0,6.8,494,0,55042,12351,pairs 54 nm apart; case on scan_en lifted in the repairs; sign-off slack and clocks pass; 3 slew faults on one level-2 tie net; tree built without the skew bound
route_gates,2026-12-20,f7e8e0d-dirty,final,35.0,0,7.2,384,0,56580,12476,every clock gate upsized before the tree; skew bound 50 ps; sign-off slack passes; 4 slew faults on two level-2 tie nets; the layout in build/pnr
signoff_first,2026-12-20,1799601,signoff,41.6,0,7.9,0,0,56609,12476,whole sign-off: FAIL on sdc and constrained (rst_n input delay) only; IR 0.90 percent; power 57.1 mW
sdc_check,2026-12-20,919184b,signoff,41.6,0,7.9,0,,,,sdc constrained exceptions slack pass after rst_n input delay removed
bench_review_cases,2026-12-20,f9fc97e-dirty,bench,,,,,,,,review cases 1 to 6 inside the twelve runs; scheduler view and slot bound in every run; default draw 27 of 30 and 19 of 20 caught; survivors 4 21 23 90 (the earlier 4 20 22 90)
route_feed_buffers,2026-12-20,f9fc97e,final,43.3,0,6.3,0,0,,,gate feed buffers and trunk reroute; clock report passes 13 of 13; sign-off electrical fails on one tied level-2 pin at 76.4 ps
signoff_second,2026-12-20,1577c59,signoff,61.7,0,6.5,0,0,53885,6951.6,whole sign-off on the frozen RTL: only the record row fails; reset_check 5 of 6 and clock_report 11 of 13
signoff_clean,2026-12-20,c78eca2,signoff,133.6,0,8.6,0,0,54571,7025.9,whole sign-off from a clean checkout: SIGNOFF PASS; every project script passes; figures recorded
bench_mutants_frozen,2026-12-20,5c4b764-dirty,bench,,,,,,,,mutant draws default and seeds 1 to 3 on the frozen RTL; new cases in pseudo and ecc catch 90 (default) 0 2 110 (seed 1) 4 7 (seed 2) 109 (seed 3); left 4 21 23 (default) and 0 2 5 (seed 3) with reasons; ready held one cycle after an issued readback found
bench_ready_hold,2026-12-20,d1bfca5-dirty,bench,,,,,,,,urgent-cycle case in pseudo: 7 rounds of 74 pairs with the slot at the urgent edge; frozen RTL (90aa69e) fails at clk edge 29763; d1bfca5 passes every run; lock design bench coverage mutants pass (27 of 30 and 20 of 20)
signoff_clean_ready,2026-12-20,d1bfca5,signoff,30.3,0,7.5,0,0,54458,7055.9,whole sign-off from a clean checkout after the ready-hold change: SIGNOFF PASS; clock_report fails on 1.4 um of one trunk net at a pin; figures recorded
route_trunk_padding,2026-12-20,10a2505-dirty,final,49.0,0,7.7,,,,,clock tree cells padded 4 sites west and 2 east after the tree; d1bfca5 piece gone; 3.7 um of a gate-to-buffer net on M4 off its M6 guide; flow estimate
route_trunk_layers,2026-12-20,10a2505-dirty,final,22.6,0,8.9,,0,,,padding and trunk nets held to M5-M7 (548 nets); no trunk below M5; sign-off slack and electrical groups
route_repair_margin,2026-12-20,10a2505-dirty,final,117.9,0,7.0,,0,52145,,trunk fixes and setup repair margins 60 ps at placement and 50 ps after the tree; sign-off slack and electrical groups
route_margin_c78eca2,2026-12-20,c78eca2-dirty,final,134.5,0,7.5,,0,,,frozen netlist with the f0423ea flow at 4 threads; no trunk below M5; one level-2 tie pin at 70.9 ps slew
signoff_clean_margins,2026-12-20,f0423ea,signoff,117.9,0,7.0,0,0,52145,6843.5,whole sign-off from a clean checkout: SIGNOFF PASS; every project script passes; clock report 13 of 13
release_1_0,2026-12-20,5c46ef8,signoff,117.9,0,7.0,0,0,52145,6843.5,release 1.0 from a clean checkout: SIGNOFF PASS in the whole run and the release run; every project script passes; hand-off set built and checked
eco1_trial_1,2026-12-20,3dfc580-dirty,eco,31.9,0,7.0,,0,,,error-log ECO on the 1.0 database: cones copied with the first reused net by name; slew misses; 72 added 125 removed 804 nets rerouted
eco1_trial_2,2026-12-20,3dfc580-dirty,eco,117.4,0,7.0,,0,,,reused nets nearest the register; 242 slew misses; 72 added 122 removed 714 rerouted
eco1_trial_3,2026-12-20,3dfc580-dirty,eco,,,,,,,,stopped by the placement check: a new cell inside a clock cell's padding
eco1_trial_6,2026-12-20,3dfc580-dirty,eco,117.0,0,7.0,,0,,,repair on the placement estimate and one routed round; slew met; 179 added 120 removed 1070 rerouted
eco1_trial_7,2026-12-20,3dfc580-dirty,eco,117.1,0,7.0,,0,,,routed first and two repair rounds at 5%; 4 slew misses; whole sign-off otherwise passed; 180 added 1301 rerouted
eco1_trial_8,2026-12-20,3dfc580-dirty,eco,117.0,0,7.0,,0,,,four repair rounds at 12%; slew met; 194 added 1379 rerouted
eco1_trial_9,2026-12-20,3dfc580-dirty,eco,115.1,0,7.0,,0,,,repair on global routes and one detailed route; a moved macro data net at 76.3 ps; 184 added 1212 rerouted
eco1_trial_10,2026-12-20,3dfc580-dirty,eco,114.9,0,7.0,,0,,,as 9 with a routed pass on every net that misses; slew met; 186 added 120 removed 0 moved 1271 rerouted; kept
release_1_1,2026-12-20,c57af60,signoff,114.9,0,7.0,0,0,52211,6850.1,release 1.1 (error-log ECO) from a clean checkout: SIGNOFF PASS on bpe and bpe_eco1 and in the release run; every project script passes on both layouts; 1.0 rebuilt with its recorded figures
route_main_4_threads,2026-12-20,d2a3c36,route,,,,619,27,,,main without spare cells at 4 threads from an archive of the commit; route did not close (10 shorts stop the routed ECO's extraction)
spare_cells,2026-12-20,8bf0e64,route,88.1,0,8.5,876,63,54572,,48 spare clusters (576 cells and 48 ties) fixed at the floorplan; placement and its checks pass; route did not close at 4 threads (52 shorts stop the routed ECO's extraction); slack by sign-off on the routed database ahead of the ECO
recovery_t1,2026-12-20,d2a3c36-dirty,grt,,,,failed,,41056,,placer keeps none of its repair; margins 20/20; GRT-0232 at x 100 um; cells at the tree
recovery_t2,2026-12-20,d2a3c36-dirty,grt,,,,3643,,40148,,placer keeps none; margins 60/50; GRT-0232; cells at the tree
recovery_t3,2026-12-20,d2a3c36-dirty,route,34.5,0,,1729,2713,43974,,keep none; density 0.50; 20/20; shared ties; router stopped with 2713 violations; cells at grt
recovery_t4,2026-12-20,d2a3c36-dirty,grt,36.9,0,,430,,50430,,placer keeps its second pass; no cell saving; cells at the tree
recovery_t6,2026-12-20,d2a3c36-dirty,grt,67.5,0,,1686,,43135,,keep none; density 0.50; 20/40; no feed buffers; hot spot 138%
recovery_t7,2026-12-20,d2a3c36-dirty,grt,,,,2742,,,,keep none; cell padding 2 sites; GRT-0232
recovery_t8,2026-12-20,d2a3c36-dirty,grt,,,,4807,,,,keep none; cell padding 1 site; GRT-0232
recovery_t9,2026-12-20,d2a3c36-dirty,grt,64.7,0,,712,,45386,,timing-driven placement off; 20/40
recovery_t11,2026-12-20,d2a3c36-dirty,grt,85.2,0,,403,,49275,,placer's trees taken out; 20/40; tree repair rebuffered 6820
recovery_t14,2026-12-20,d2a3c36-dirty,route,14.9,0,7.9,392,0,44112,,taken out; 20/20; routed +44.1 then +14.9 after the routed ECO; cells at grt
recovery_t15,2026-12-20,d2a3c36-dirty,route,37.6,0,,731,818,43090,,timing-driven placement off; 20/20; router stopped; cells at grt
recovery_t16,2026-12-20,c9c0b7f-dirty,route,25.3,0,8.2,,0,44297,,taken out; 40/40; lost 44 ps in routing
recovery_t18,2026-12-20,c9c0b7f-dirty,route,61.8,0,7.7,391,0,47066,,taken out; placed again after the repair; 40/40
recovery_t22,2026-12-20,3c42584-dirty,route,1.0,0,7.0,531,59,46084,,as t18 with spares and hold-only repair after the tree; 59 shorts; cells at grt
recovery_t25,2026-12-20,3c42584-dirty,route,11.7,0,8.3,349,,47514,,as t18 with spares; cells at grt
recovery_t26,2026-12-20,3c42584-dirty,route,61.3,0,6.3,516,0,53133,,"release 1.0 placement with shared ties, no feed buffers, 40/40 and spares"
recovery_t27,2026-12-20,3c42584-dirty,route,79.1,0,7.9,431,0,45111,,taken out; spares; tie move fixed; 40/80
recovery_t28,2026-12-20,3c42584-dirty,route,95.7,0,6.9,629,0,43883,,as t27 with 40/60; 7 threads; kept as the flow of release 2.0
recovery_t29,2026-12-20,dd5ab1e-dirty,signoff,72.9,0,7.7,,0,43664,,"as t28 with scan flops of drive 3 and 4 barred; 57.74 mW; timing, electrical, power and clock checks only"
recovery_t30,2026-12-20,dd5ab1e-dirty,signoff,118.5,0,4.8,,0,43500,,"as t29 with 40/45; 57.80 mW; timing, electrical, power and clock checks only; kept"
draw_4_threads,2026-12-20,eae2244,signoff,100.4,0,7.0,,0,43883,,4-thread layout equal to the 8-thread DEF; timing checks fail on 4 level-2 pin slews as at 8 threads
recovery_t31,2026-12-20,9235c68-dirty,signoff,31.4,0,7.5,,0,44756,,as t30 with the steps pricing power of random port activity; 57.99 mW; routed slack by the flow
release_2_0_try1,2026-12-20,9235c68,signoff,118.5,0,4.8,,1,43500,6975.6,whole run from a clean checkout; SIGNOFF FAIL on one V4 cut fault left by the router; goals open
draw_4_threads_e7f0db9,2026-12-20,e7f0db9,signoff,72.9,0,7.7,,0,43664,,4-thread layout of the release commit equal to the 8-thread DEF; timing group 8 of 8 passed
release_2_0_try2,2026-12-20,e7f0db9,signoff,72.9,0,7.7,,0,43664,6949.9,release 2.0 from a clean checkout: SIGNOFF OPEN (power goal listed); release run FAIL on the open goal; project scripts pass but the listed power and latest clock pin aims; hand-off view check fails on 3 input hold figures
view_check_e7f0db9,2026-12-20,6f9441b,views,,,,,,43664,,views of the e7f0db9 layout written again with joint input timing off; SS hold error at enq_len from 17.03 to 0.87 ps; view check 0 faults (was 3)
recovery_t32,2026-12-20,d822fb5-dirty,signoff,121.9,0,8.8,,,43404,,leaf clusters of up to 32 and sink slew 40 ps; latest clk pin SS 311.0 ps; clock slew 39.6 ps at a ring_clk gate; clock report slack
recovery_t33,2026-12-20,d822fb5-dirty,signoff,80.8,0,8.7,,,47336,,clock slew aim 38 ps; latest clk pin SS 327.8 ps; clock report slack
recovery_t34,2026-12-20,d822fb5,signoff,100.9,0,5.5,,0,43345,,leaf clusters of up to 48 within 80 um; latest clk pin SS 313.5 ps; 57.63 mW; kept
recovery_t35,2026-12-20,d822fb5-dirty,signoff,128.6,0,9.0,,0,42989,,T34 with the placement setup repair limited to failing paths (changed nothing); 57.06 mW; latest pin 224.0 ps; clock slew 39.3 ps
recovery_t36,2026-12-20,d822fb5-dirty,signoff,88.9,0,7.3,,0,45332,,T35 with the same limit after the tree; 56.75 mW; 19860 cells added
recovery_t37,2026-12-20,d822fb5-dirty,signoff,52.2,0,5.8,,,44644,,T35 with hold-only repair after the tree; clock slew 41.2 ps; clock report slack
recovery_t38,2026-12-20,d822fb5-dirty,signoff,40.3,0,8.0,,,42975,,T35 with 0 ps setup margin after the tree; clock report slack
recovery_t39,2026-12-20,d822fb5-dirty,signoff,5.8,0,5.8,,0,44659,,T37 with 40 ps setup margin on global routes; 56.64 mW
recovery_t40,2026-12-20,d8f3825,signoff,74.3,0,5.8,,0,43119,,no setup repair at placement; 57.15 mW; 17647 cells added; latest clk pin SS 223.4 ps; kept
recovery_t41,2026-12-20,61a2ecb-dirty,signoff,29.0,0,7.2,,,,,T40 with a given list of SLVT tree buffers; skew 48.5 ps; latest clk pin SS 221.1 ps; clock report slack; not taken
tree_args_moved,2026-12-20,1e5c0fd,route,,,,,,43119,,tree arguments in the flow configuration; tree stage onward from the T40 placement; routed DEF equal to T40 and the release run (807b0eed0abb)
release_2_0,2026-12-20,b6c7765,signoff,74.3,0,5.8,,0,43119,6755.8,"release 2.0 from a clean checkout: SIGNOFF OPEN (power goal listed); release run FAIL on the open goal; project scripts pass but the listed power aim; hand-off set written, view check 0 faults"
draw_4_threads_b6c7765,2026-12-20,b6c7765,signoff,74.3,0,5.8,,0,43119,,4-thread layout of the release commit equal to the 8-thread DEF (807b0eed0abb); timing group 8 of 8 passed
recovery_t42,2026-12-21,0363306-dirty,route,,,,,,44729,,placement and tree priced at weight 0.5; std-cell power 10.558 mW; 103 cells over the aim
recovery_t43,2026-12-21,0363306-dirty,signoff,102.8,0,,,,44725,,T42 at weight 1; 10.537 mW; latest clk pin 229.0 ps; 1952 setup buffers on global routes; 99 cells over
recovery_t44,2026-12-21,0363306-dirty,route,,,,,,44237,,T42 at weight 3; 10.907 mW; tree 75 ps later 1939 hold buffers
recovery_t45,2026-12-21,0363306-dirty,signoff,42.8,0,,,,44344,,T43 with 40 ps setup margin on global routes; slack short
recovery_t46,2026-12-21,0363306-dirty,signoff,108.1,0,,,,45245,,T43 setup repair on global routes without buffering moves; still 2254 buffers
recovery_t47,2026-12-21,0363306-dirty,signoff,100.3,0,,,,44641,,T43 with power recovery on global routes which changed no cell; 10.531 mW
recovery_t48,2026-12-21,0363306-dirty,signoff,35.6,0,,,,45172,,T43 with the extraction rules as estimates in every stage; 10.376 mW; slack short
recovery_t49,2026-12-21,0363306-dirty,signoff,100.9,0,,,,44789,,T43 placement tree unpriced repairs at weight 2; 10.598 mW
recovery_t50,2026-12-21,0363306-dirty,signoff,64.9,0,8.7,,,45073,,T48 with 75 ps setup margin; 10.404 mW; 447 cells over
recovery_t51,2026-12-21,0363306-dirty,signoff,122.6,0,7.5,,,43832,,T43 scan_en tree of full groups slack given for power; RVT tree latest clk pin 322.8 ps; 10.850 mW
recovery_t52,2026-12-21,0363306-dirty,signoff,112.6,0,4.1,,,47558,,T43 scan_en tree of full groups high effort; RVT tree; 10.457 mW
recovery_t53,2026-12-21,0363306-dirty,signoff,60.2,0,4.6,,,45633,,T43 scan_en tree of full groups; RVT tree latest clk pin 320.9 ps; 10.715 mW
recovery_t54,2026-12-21,0363306-dirty,signoff,82.7,0,6.7,,,44595,,T43 tree; global routes and routed ECO without the trace; 10.521 mW
recovery_t55,2026-12-21,0363306-dirty,signoff,64.9,0,10.1,,,43538,,T54 extraction rules from global routing on 75 ps setup margin; 10.503 mW
recovery_t56,2026-12-21,0363306-dirty,signoff,81.0,0,9.5,,,44021,,T55 tree buffers to LVT before the repair; 10.319 mW; latest clk pin 273.7 ps; every aim met taken (59a5929)
recovery_t57,2026-12-21,0363306-dirty,signoff,97.7,0,10.2,,,43624,,T55 without hold margin; 10.502 mW
recovery_t58,2026-12-21,0363306-dirty,signoff,129.4,0,9.6,,,44021,,T56 without hold margin; 10.338 mW
release_2_0_ce14698,2026-12-21,ce14698,signoff,81.0,0,9.5,,0,44021,6665.9,"release 2.0 from a clean checkout: SIGNOFF PASS (28), release run SIGNOFF PASS (29), every project script passing; DEF eb9efa327ba6"
draw_4_threads_59a5929,2026-12-21,59a5929,signoff,81.0,0,9.5,,0,44021,,4-thread layout of the flow commit equal to the 8-thread layouts and the release run (eb9efa327ba6); timing and power groups passed
tree_rules_line_removed,2026-12-21,b0b86cf,route,,,,,,44021,,"tree stage without the extraction rules, which its clock wire values ended; tree stage onward from the 4-thread placement; routed DEF unchanged (eb9efa327ba6)"
draw_4_threads_ce14698,2026-12-21,ce14698,signoff,81.0,0,9.5,,0,44021,,4-thread layout of the release commit from a clean checkout equal to the release DEF (eb9efa327ba6); timing group 8 of 8 passed
eco2_t2_full_reroute,2026-12-21,516f0d8,eco,60.0,0,9.8,,0,44021,,"readback-status ECO, 14 spare cells and 41 nets, every changed net routed again; data slew 191 ps and clock leaf 52 ps in the stage's report"
eco2_t5_grown_nets,2026-12-21,ba327f2-dirty,eco,60.0,0,6.6,,0,44021,,"nets that only gain pins keep their wires; 24 spare cells and 53 nets; sign-off frozen, LVS and routing pass, electrical 14 pins over (94.9 ps)"
eco2_t6_proved,2026-12-21,e461ed3,eco,60.0,0,6.6,,0,44021,,"kept inputs proved by the equivalence tool; 26 spare cells and 54 nets; equivalence, RTL, frozen and clocks pass, electrical 10 pins over (113 ps)"
eco2_t9_registered_copies,2026-12-21,4544e62-dirty,eco,60.0,0,6.6,,0,44021,,"buffered copies of registers count as registered; 25 spare cells and 55 nets; electrical 17 pins over (88.2 ps)"
eco2_t11_repair_2,2026-12-21,604ae98,eco,60.0,0,6.6,,0,44021,,"repair rounds 1 and 2; 34 spare cells and 64 nets; electrical 8 pins over (80.3 ps)"
eco2_t12_repair_3,2026-12-21,1ef08a0,eco,60.0,0,6.6,,0,44021,,"repair round 3, kept for release 2.1; 38 spare cells and 68 nets; electrical 8 pins over (76.4 ps)"
release_2_1,2026-12-21,1ef08a0,signoff,81.0,0,6.2,,0,44021,,"release 2.1 from a clean checkout: bpe SIGNOFF PASS (28), bpe_eco2 SIGNOFF OPEN on electrical (8 pins, worst 76.4 ps); ECO clock report 13 of 14 (41.7 ps clock slew on one leaf); 38 spare cells, 68 nets rerouted, masks V1 to V4 and M2 to M5 changed"
eco2_t14_oa21_buffers,2026-12-21,c850962-dirty,eco,60.0,0,6.7,,0,44021,,"OA21x2 as buffer, x2 cell of a pair on the loads, held-layer taps, result flip-flop off leaf 0; 26 spare cells and 54 nets; electrical 8 pins over (80.4 ps); leaf 2 of the result gate 45.8 ps by the clock report"
eco2_t15_leaf_0,2026-12-21,c850962-dirty,eco,60.0,0,6.7,,0,44021,,"as 14 with the result flip-flop on leaf 0; 27 spare cells and 55 nets; worst data slew 80.2 ps (stage); leaf 0 43.4 ps"
eco2_t18_three_passes,2026-12-21,e5f5c5f-dirty,eco,60.0,0,9.8,,0,44021,,"three routing passes, router's wiring of grown nets, no held-layer taps; 28 spare cells and 58 nets; electrical 5 pins over (76.0 ps); leaf 0 40.5 ps"
eco2_t19_free_clock,2026-12-21,e5f5c5f-dirty,eco,60.0,0,6.6,,0,44021,,"result bit on the free-running clock; 35 spare cells and 67 nets; worst data slew 111 ps (stage); clock slew at most 37.4 ps"
eco2_t20_clock_slews,2026-12-21,e5f5c5f-dirty,eco,60.0,0,-5.8,,0,44021,,"leaves chosen from release 2.0's clock slews; 30 spare cells and 60 nets; worst data slew 137 ps (stage), weak outputs handed to far buffers"
eco2_t21_weak_in_cluster,2026-12-21,e5f5c5f-dirty,eco,60.0,0,-5.9,,0,44021,,"weak drivers hand over within their cluster; 31 spare cells and 61 nets; worst data slew 84.1 ps (stage); sign-off hold -6.7 ps on a scan link across two leaves"
eco2_t22_strong_taps,2026-12-21,e5f5c5f-dirty,eco,60.0,0,9.8,,0,44021,,"weak taps cost more than an inverter, scan splice on the spare's own leaf; 33 spare cells and 63 nets; electrical 3 pins over (73.8 ps), slack and clock slew pass; kept"
eco2_t24_level2_select,2026-12-21,e5f5c5f-dirty,eco,60.0,0,9.8,,0,44021,,"level 2 taken by readback_level; 36 spare cells and 71 nets; worst data slew 97.6 ps (stage)"
eco2_t26_weak_first,2026-12-21,e5f5c5f-dirty,eco,60.0,0,9.8,,0,44021,,"as 22 with weak wires first; 33 spare cells and 63 nets; electrical 4 pins over (71.5 ps)"
eco2_t27_level2_pairs,2026-12-21,941cca7-dirty,eco,60.0,0,9.8,,0,44021,,"as 24 with repairs and x2 pairs; 38 spare cells and 72 nets; worst data slew 82.1 ps (stage)"
eco2_t28_branch_tap,2026-12-21,3abc980-dirty,eco,60.0,0,9.8,,0,44021,,"as 22 with level 2's valid from the BUFx6f copy net39300, routed as a branch from its driver; 31 spare cells and 61 nets; sign-off passed 29 checks (the record check fails on any trial configuration, which has no recorded row), worst data slew 69.8 ps at SS; kept"
release_2_1_789ac3e,2026-12-21,789ac3e,signoff,81.0,0,9.5,,0,44021,,"release 2.1 from a clean checkout: bpe SIGNOFF PASS (28), bpe_eco2 SIGNOFF PASS (29), --release SIGNOFF PASS (30); every project script passes on both layouts; 31 spare cells, 61 nets rerouted, masks V1 to V4 and M2 to M5; worst data slew 69.8 ps; ECO DEF a78bd79e1877"
release_2_1_db665e6,2026-12-21,db665e6,signoff,81.0,0,9.5,,0,44021,,"release 2.1 from a clean checkout on trial 22: bpe SIGNOFF PASS (28), bpe_eco2 SIGNOFF OPEN on electrical (3 pins, 73.8 ps), --release FAIL on electrical; ECO DEF aa815df49f07 (row added at the 789ac3e record)"
eco3_t11_five_flags,2026-12-22,c180c1c-dirty,eco,60.0,0,9.8,,0,44021,,"five urgent flags from the pending registers, generated list; 56 spare cells and 105 nets; worst changed-pin slew 360 ps (stage)"
eco3_t13_one_register,2026-12-22,c180c1c-dirty,eco,60.0,0,9.8,,0,44021,,"one urgent register, generated list; 24 spare cells and 46 nets; worst changed-pin slew 135 ps (stage)"
eco3_t21_generated,2026-12-22,c180c1c-dirty,eco,60.0,0,9.8,,0,44021,,"as 13 with generator variants not kept; 17 spare cells and 36 nets; worst changed-pin slew 163 ps (stage)"
eco3_h1_hand,2026-12-22,c180c1c-dirty,eco,60.0,0,9.8,,0,44021,,"hand-mapped on clusters 4 and 10; 10 spare cells and 23 nets; worst changed-pin slew 98.5 ps (stage)"
eco3_h2_hand,2026-12-22,c180c1c-dirty,eco,60.0,0,9.8,,0,44021,,"as h1 with an x2 NAND2 and the valid inverted in cluster 3; 10 spare cells and 25 nets; 70.6 ps (stage); sign-off electrical and timing passed, setup +81.0 ps, hold +9.5 ps"
eco3_h3_hand,2026-12-22,c180c1c-dirty,eco,60.0,0,9.8,,0,44021,,"as h2 with a reset copy 18 um from the NAND2; no changed pin over 70 ps (stage); sign-off passed 29 checks (record fails on a trial name), worst data slew 69.8 ps (release 2.1's pin); kept"
eco3_h4_hand,2026-12-22,89f5bb3,eco,60.0,0,9.8,,0,44021,,"hold term asking only while a request can issue, the flip-flop's output buffered; 13 spare cells and 31 nets; frozen, equivalence, LVS, electrical and timing checks passed, setup +81.0 ps, hold +9.5 ps, worst data slew 69.8 ps (release 2.1's pin)"
release_2_2_4cd4993_dry,2026-12-22,4cd4993,signoff,81.0,0,9.5,,0,44021,,"clean checkout of the h3 form before the review's fix: bpe SIGNOFF PASS (28), bpe_eco3 SIGNOFF PASS (29), every project script passed on both layouts; superseded by the review's fix"
eco3_h5_hand,2026-12-22,f33f4f5,eco,60.0,0,9.8,,0,44021,,"both hold terms under 'a request can issue'; 15 spare cells and 34 nets; no changed pin over 70 ps (stage); release 2.2"
release_2_2_f33f4f5,2026-12-22,f33f4f5,signoff,81.0,0,9.5,,0,44021,,"release 2.2 from a clean checkout: bpe SIGNOFF PASS (28), bpe_eco3 SIGNOFF PASS (29), --release SIGNOFF PASS (30, record included); every project script and the status-hold proof pass; 15 spare cells, 34 nets rerouted, masks V1 to V4 and M2 to M5 against release 2.1; worst data slew 69.8 ps; ECO DEF 2bb7a76f5627; make handoff passed (0 faults, 36 slacks within 0.05 ps)"
route_clock_slew_8828bb1,2026-12-24,8828bb1,signoff,81.0,0,9.5,,0,44021,,"release 2.0 layout of 8828bb1 rebuilt: sign-off's extraction reads clkbuf_leaf_0__07812_/A at 40.10 ps (SS, both modes) against the SDC's 40 ps on clock paths; the fixed clock report fails on it; the router's own extraction read that net at 38.5 ps"
route_clock_slew_11605c6,2026-12-24,11605c6,signoff,77.6,0,9.5,,0,44026,,"routed ECO sizes clkbuf_0__07812_ BUFx8 to BUFx10 in place; worst tree pin 38.3 ps (2.0 layout) and 38.4 ps (urgency change); electrical, slack, clocks and frozen pass on both; release 2.1's edit list unchanged"
release_2_3_11605c6,2026-12-24,11605c6,signoff,77.6,0,9.5,,0,44026,,"release 2.3 from a clean checkout: bpe SIGNOFF PASS (28), bpe_eco3 SIGNOFF PASS (29), every project script and the status-hold proof pass; DEFs ad12c2be7a08, d4f65464baa6, 6b8429bdd0d8; worst data slew 66.3 ps; power 56.620 mW"
