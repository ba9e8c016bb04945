run,date,commit or state,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2
00_placed,2026-12-20,998e063,partition,placement,23.0,0.0,-4.4,,,4694
01a_tree_stock,2026-12-20,998e063 and uncommitted flow,partition,clock tree,45.4,0.0,6.4,,,4895
01b_tree_lvt,2026-12-20,998e063 and uncommitted flow,partition,clock tree,23.6,0.0,6.0,,,4848
01c_tree_slvt,2026-12-20,998e063 and uncommitted flow,partition,clock tree,23.5,0.0,6.1,,,4856
02_first_signoff,2026-12-20,998e063 and uncommitted flow,partition,sign-off,32.1,0.0,3.7,0,0,4902
03a_sram_straps,2026-12-20,uncommitted flow with grid A,partition,GDS,41.8,0.0,5.7,0,0,4884
03b_sram_and_m6,2026-12-20,uncommitted flow with grid B,partition,GDS,31.5,0.0,6.4,0,0,4877
04_signoff,2026-12-20,uncommitted flow with grid A,partition,sign-off,34.8,0.0,0.4,0,0,4873
05_signoff,2026-12-20,92bb792 and uncommitted flow,partition,sign-off,37.3,0.0,8.7,0,0,4889
06_pass,2026-12-20,883c0f1,partition,sign-off PASS,34.5,0.0,10.2,0,0,4899
07_top_first_pass,2026-12-20,e8023a4,top,sign-off (crossings open),66.3,0.0,8.7,1029 at global route,0,2166
08_release,2026-12-20,c679896,partition and top,sign-off PASS at both levels,34.5 / 66.3,0.0,10.2 / 8.7,0,0,4899 / 2166
09_handoff,2026-12-20,d3bf7ba and uncommitted hand-off scripts on the layouts of run 08,partition and top,hand-off views and SDC read-back,,,,,,
10_edge_buffers,2026-12-20,d3bf7ba and uncommitted flow,top,sign-off slack and electrical,109.7,0.0,6.5,951 at global route,,1791
11a_band_54_start,2026-12-20,d3bf7ba with a band of 13 rows,top,global route (overflow),44.9,0.0,6.1,7840 at global route,,
11b_band_54_mac_on_pins,2026-12-20,uncommitted band script with a band of 13 rows,top,global route (overflow),16.7,0.0,6.3,3144 at global route,,
12_band_54_scan_in_strip,2026-12-20,uncommitted band pin and stitch scripts with a band of 13 rows,top,global route (overflow),56.0,0.0,6.2,5294 at global route,,
13_scan_output_ports,2026-12-20,4ac4ddf,partition and top,sign-off (top failed structure equiv gatesim rtl electrical),31.4 / not kept,0.0,9.9 / not kept,,,4914 / not kept
14_die_area_goal,2026-12-20,b8540d3,partition and top,sign-off (top failed the die-area goal),31.4 / 115.7,0.0,9.9 / 4.2,,0,4914 / 1805
15_release,2026-12-21,0d1f4a8,partition and top,sign-off PASS at both levels,31.4 / 138.4,0.0,9.9 / 7.3,417 at global route,0,4914 / 1690
16_mutant_tests,2026-12-21,8f01a5d,top,function sign-off (design bench mutants),,,,,,
17_release,2026-12-21,d1b802e,partition and top,sign-off PASS at both levels (release 1.0),31.4 / 138.4,0.0,9.9 / 7.3,417 at global route,0,4914 / 1690
17r_shift_reset_hold,2026-12-21,d1b802e layout timed with the shift constraints of 42aec97 in a session that no record holds,top,timing session (shift mode),,,-43.8 at SS / -41.3 at FF,,,
18_control,2026-12-21,d910c72 with the band at 54%,top,global route,,,,3432 at global route,,
18a_mac_pins_spread,2026-12-21,31cafd3 with the band at 54%,top,global route,57.3 (flow),0.0,6.2 (flow),4547 at global route,,
18a_reset_exceptions,2026-12-21,31cafd3 with the band at 54% and the mission-mode reset exceptions in the repair,top,global route,,,,4439 at global route,,
18b_xp_cells,2026-12-21,31cafd3 with the band at 54% and every xp size,top,global route,14.2 (flow),0.0,6.1 (flow),2761 at global route,,
18c_hb_cells,2026-12-21,0dcf2bc with the band at 54%,top,global route,41.4 (flow),0.0,6.7 (flow),3197 at global route,,
18d_frozen_outline,2026-12-21,0dcf2bc,top,detailed route,49.7 (flow),0.0,6.1 (flow),2 at global route,0,
19_gate_simulation,2026-12-21,1cc0172,partition,sign-off (partition failed gatesim),51.4,0.0,8.8,,0,4906
20_release,2026-12-21,6017798,partition and top,sign-off PASS at both levels (release 1.1),51.4 / 85.9,0.0,8.8 / 5.6,2 at global route,0,4906 / 1632
21_hold_cells,2026-12-21,0fabf6a and uncommitted flow,top,sign-off slack electrical clocks placement routing drc lvs and equiv,86.6,0.0,5.0,10 at global route,0,1614
22a_band_13_rows,2026-12-21,0fabf6a and uncommitted flow with a band of 13 rows,top,global route (overflow),39.3 (flow after the tree),0.0,6.2 (flow after the tree),3499 at global route,,
22b_band_14_rows,2026-12-21,0fabf6a and uncommitted flow with a band of 14 rows,top,global route (overflow),70.8 (flow),0.0,6.1 (flow),634 at global route,,
23_eco,2026-12-21,0fabf6a and uncommitted ECO scripts on run 20's base,top (ECO),sign-off equiv frozen placement routing slack electrical drc and lvs,85.8,0.0,5.6,,0,1632
24_gate_simulation,2026-12-21,f34d4d7,partition,sign-off (partition failed gatesim),51.4,0.0,8.8,,0,4906
25_release,2026-12-21,424192c,partition top and ECO top,sign-off PASS at all three levels (release 1.2),51.4 / 86.6 / 86.4,0.0,8.8 / 5.0 / 5.0,10 at global route (top),0,4906 / 1614 / 1614
26_spare_trial,2026-12-21,db3510d (partition) and fb0ce52 on run 25's partition (top),partition and top,partition sign-off slices (19 groups passed) and early at both levels; top final with flat timing,32.8 / 47.5,0.0,8.6 / 6.1,5 at global route (top),0,4934 / 1655
26b_spares_both_levels,2026-12-21,38e8cab,partition and top,top final with flat timing and scan shift (spares at both levels),28.9 (flat) / 45.1,0.0,9.3 (flat) / 6.1,16 at global route (top),0,4934 / 1657
27_port_buffers_hold,2026-12-21,efeeb0f (flow files before commit),top,final layout then sign-off slack and electrical (both pass),103.1,0.0,13.5,5 at global route,,1734
28_lane_output_hold,2026-12-21,d59eb9c,top,final layout then sign-off slack and electrical (both pass),103.3,0.0,13.9,6 at global route,,1653
29_release_candidate,2026-12-21,c018d68 (then a4f35d9 for the top),partition and top,"partition sign-off PASS; top stopped in placement on a rebuilt port buffer, then sign-off PASS and project checks passed after the fix",32.8 / 127.1,0.0,8.6 / 10.2,11 at global route (top),0,4934 / 1675
30_release,2026-12-21,02af4af,partition and top,sign-off PASS at both levels (release 1.3),32.8 / 127.1,0.0,8.6 / 10.2,11 at global route (top),0,4934 / 1675
31_hold_margins,2026-12-21,run 30's build (02af4af) read by make hold-margin,partition and top,"hold margin measurement on the released layout, no layout built",,,10.1 / 13.0 (flow's estimate); 8.6 / 10.2 (sign-off),,,
32_spare_placement_trial,2026-12-21,run 30's netlist with flow/pcs_partition/spare_trial.mk,partition,final layout then sign-off slack (pass),44.8,0.0,9.6,,0,4958
33_metal_eco_trials,2026-12-21,cb13671 to fe9d780 on run 30's build,top (ECO),"four ECO layout trials; sign-off of the fourth: every layout check passed, bench failed on release 1.3's testbench",127.1,0.0,10.2,,0,1675
34_release,2026-12-21,d5d5d44,partition and top (base and ECO),"sign-off PASS at all three levels (release 1.4), project checks passed on both tops",32.8 / 127.1 / 127.1,0.0,8.6 / 10.2 / 10.2,11 at global route (top),0,4934 / 1675 / 1675
35_gated_clock_bench,2026-12-21,"4ee5e76, with fd3d5f2's testbench for the failing runs",partition and top (function),"testbench passed on release 1.4 (base and ECO) and on a copy with gated register-file clocks, where release 1.4's probe failed; design, bench, mutants and coverage of the three configurations and the partition's gate-level runs passed; no layout built",,,,,,
36_eco_hooks,2026-12-21,eb10e23 to 9103628 on run 34's build (d5d5d44),top (base and ECO),"ECO stage and top layout rerun, no sign-off: DEF, netlist and SPEF equal to run 34's",120.9 (ECO session),,6.5 (ECO session),,0 (layout tool's check),
37_ci,2026-12-21,ce3da2a,partition and top (CI),"CI passed in 16 min 33 s on a clean checkout with six cores; final DEFs of the partition, base top and rewired top equal to run 34's",,,,,,
38_gated_clock_tree,2026-12-22,3985b91,partition and top,"final layout at both levels; sign-off slack, clocks and electrical passed at both, project checks passed",35.2 / 146.1,0.0,2.7 / 5.1,5 at global route (top),0,4894 / 1696
39_hold_margins_gated,2026-12-22,run 38's build read by make hold-margin (ba32cbb),partition and top,"hold margin measurement on the gated layout, no layout built",,,6.1 / 5.1 (flow's estimate); 2.7 / 5.1 (sign-off),,,
40_spares_free_sites,2026-12-22,"59c072c (partition) and 4bc602f (top), with a copy of the partition's tree hook in the build folder that accepts no SRAM clock pin on clk",partition and top,"partition placed, routed and final, floorplan check, placed equivalence and early sign-off passed; top placed, routed and flat-timed with a flop in each strip cluster, flat port hold failed at FF (-4.6 ps)",27.1 / 46.5 (flow's estimate),0.0,9.6 / 13.1 (flow's estimate),1 at global route (top),0,4955 / not measured
41_spares_strip_without_flops,2026-12-22,"3f6c7a7, with run 40's copy of the tree hook",top,"top placed, routed and flat-timed with strip clusters without flops, flat check and spare reports passed",51.7 (flow's estimate); 29.4 (flat),0.0,13.0 (flow's estimate); 1.3 (flat),4 at global route,0,1690
42_gated_rtl_bench,2026-12-21,50e068c to 491e85a,partition and top (function),"faults of the gate enables caught at both levels; transmit write edges without a write counted in every discarded configuration trial and deleted idle; design, bench, mutants and coverage passed with run 34's figures; release 1.4's probe failed on the gated RTL; no layout built",,,,,,
43_release_attempt,2026-12-22,4f583df,partition and top,"make signoff: partition FAIL on hold at FF (-1.6 ps at an SRAM address input), make stopped; top run afterwards with --only slack,clocks,electrical,power,ir passed those",33.5 / 117.7,0.0,-1.6 / 6.2,,0,4888
44_release,2026-12-22,caed93b,partition and top,"sign-off PASS at both levels (release 1.5), project checks passed",33.0 / 111.0,0.0,5.0 / 5.0,5 at global route (top),0,4907 / 1663
45_ci,2026-12-22,8c5483f,partition and top (CI),"CI passed in 16 min 41 s on a clean checkout with six cores; final DEFs of both levels equal to run 44's",,,,,,
46_trial_800ps,2026-12-22,"c0a5e1e with FLOW_MODE=func_1g25",partition and top,"trial at 800 ps, both levels to final layout with no failing end, flat check and the top's sign-off timing passed, partition not signed off, default build at 888.9 ps missing 800 ps by 68.2 ps",23.1 / 51.1,0.0,3.6 / 0.9,8 at global route (top),0,5112 / 1653
47_first_build_1g25_rtl,2026-12-22,45e29c4,partition and top,"make signoff: partition FAIL on goals (area 5078), faults and record; top FAIL on hold at FF (-4.0 ps at mac_tx_valid[3]), the partition views' minimum period at 800 ps (-1.2 ps), levels, goals, faults and record; hand-off read-back stopped on constant chain-end flops",91.9 / 109.9 (func); 3.0 / 21.0 (func_1g25),0.0,6.5 / -4.0,,0,5078 / 1649
48_release_1_6_first_part,2026-12-22,6604750,partition and top,"make signoff: SIGNOFF OPEN at both levels on func_1g25 setup (partition -51.5 ps) and the partition views' minimum period (-54.8 ps), both pending; every other check and the project's checks passed",37.4 / 117.5 (func); -51.5 / 28.6 (func_1g25),-410.3 (partition func_1g25),5.7 / 5.4,,0,4988 / 1634
49_ci,2026-12-22,6604750,partition and top (CI),"CI passed in 22 min 7 s on a clean checkout with six cores, beside run 48's last 16 minutes; final DEFs equal to run 48's",,,,,,
50_lane_port_mends_first_signoff,2026-12-22,5183913,partition,"make signoff: partition FAIL on bench, coverage, mutants, gatesim and faults (linkfaults failed in the sign-off bench's simulator); slack passed in every mode (func_1g25 +9.4 ps); goals open on cell area 5167.1; top not run",98.3 (func); 9.4 (func_1g25),0.0,6.3,,0,5167
51_ci,2026-12-22,5183913,partition and top (CI),"CI failed after 22 min on the top's bench run linkfaults, as run 50",,,,,,
52_lane_port_mends_second_signoff,2026-12-23,9e1ada5,partition,"make signoff on run 50's build after the bench fix: partition FAIL on gatesim alone (three random-state runs: bad-CRC drop and idle packet flag faults of the RTL, a bench error budget); top's slack by hand: views' minimum period at 800 ps -4.1 ps",98.3 (func); 9.4 (func_1g25),0.0,6.3,,0,5167
53_ci,2026-12-23,9e1ada5,partition and top (CI),"CI passed in 46 min 41 s on a loaded machine; RTL changed after it",,,,,,
54_lane_port_mends_release_candidate,2026-12-23,"5170c8d built, d5b0609 signed off",partition and top,"make signoff: SIGNOFF OPEN at both levels on pending items (partition func_1g25 setup -50.9 ps and cell area goal 5160.1; top views' minimum period -65.0 ps, levels); routed partition check failed on transmit lane 1's macro clock pins (+17.9 ps at FF) and skew 53.9 ps; every other project check passed",38.0 / 125.6 (func); -50.9 / 36.7 (func_1g25),-199.9 (partition func_1g25),6.1 / 4.0,,0,5160 / 1658
55_ci,2026-12-23,5170c8d,partition and top (CI),"CI passed in 39 min 12 s on a loaded machine, beside run 54",,,,,,
56_lane_port_mends_final_layout,2026-12-23,7aadb9b,partition and top,"make signoff: partition SIGNOFF OPEN on its cell area goal (5162.2); top SIGNOFF FAIL on one gate-level run (linkfaults from seed 1: 20 bad headers kept lock, a bench fault, R-104); 800 ps met at both levels; every project check, hand-off and hold margin passed",111.6 / 110.8 (func); 22.7 / 21.9 (func_1g25),0.0,4.3 / 4.7,,0,5162 / 1643
57_ci,2026-12-23,7aadb9b,partition and top (CI),"CI passed in 43 min 38 s, beside run 56",,,,,,
58_bench_lock_loss,2026-12-23,65fb779,partition and top,"sign-off bench and gatesim checks only, on run 56's build: both levels 2 of 2 passed (top gatesim 20 of 20, linkfaults from seed 1 included); a whole make signoff was started and stopped",,,,,,
59_ci,2026-12-23,65fb779,partition and top (CI),"CI stopped by the end of the session after the layout, hand-off and partition function checks had passed; no result",,,,,,
60_terminate_and_owed_deletion,2026-12-23,"3a672b5 built, 3daf38f signed off",partition and top,"make signoff: partition SIGNOFF OPEN on its cell area goal (5215.1); top SIGNOFF OPEN on levels alone; 800 ps met at both levels (views 780.1 ps); every project check, hand-off and hold margin passed",115.1 / 106.6 (func); 26.2 / 17.7 (func_1g25),0.0,5.5 / 4.5,,0,5215 / 1661
61_ci,2026-12-23,3daf38f,partition and top (CI),"CI passed in 55 min 48 s, beside run 60; final DEFs byte for byte equal to run 60's",,,,,,
62_lane3_relock,2026-12-23,ba31376,partition and top,"sign-off lock, bench, coverage, mutants, gatesim and faults of the partition and lock, bench, coverage and mutants of the top, on run 60's build: every finished check passed; the top's nothing-written mutant in lane 3 of partition 0 still survives; partition faults 21 of 21",,,,,,
63_long_frame_mend_layout,2026-12-25,4378217,partition and top,"final layout of both levels, then sign-off slack and electrical checks only: partition missed 800 ps by 39.9 ps (CRC match) and the top's minimum period at the partition pins by 45.8 ps",49.0 / 96.0 (func); -39.9 / 7.1 (func_1g25),-325.4 / 0,5.1 / 4.2,,,
64_long_frame_mend,2026-12-25,"c9ca1e2 built and signed off, project checks at a0463ee",partition and top,"make signoff: partition SIGNOFF OPEN on its cell area goal (5271.7); top SIGNOFF FAIL on its cell area goal (1715.8 against 1708); 800 ps met at both levels (views 765.5 ps); project checks, hand-off and hold margin passed at a0463ee",128.0 / 106.4 (func); 39.1 / 17.5 (func_1g25),0.0,5.0 / 5.6,,0,5272 / 1716
65_ci,2026-12-25,a0463ee,partition and top (CI),"CI passed in 29 min 34 s, beside run 64; final DEFs byte for byte equal to run 64's",,,,,,
66_top_area_trials,2026-12-25,"a0463ee with one uncommitted flow change each (runs 66 to 70)",partition and top,"five trial layouts for the top's cell area; none taken: each missed 800 ps at the top or left two port nets over the slew limit (run record)",,,,,,5261 / 1651 to 1673
71_top_scan_enable_trial,2026-12-25,"b15cb96's scan_en change alone, on run 64's partition",top,"top laid out again, then sign-off slack and electrical checks: 1652.0 um2, electrical passed, func_1g25 missed by 7.8 ps on a register slice's refused counter",81.1 (func); -7.8 (func_1g25),-14.2,4.1,,,- / 1652
72_top_scan_enable,2026-12-25,b15cb96,partition and top,"make signoff: partition SIGNOFF OPEN on its cell area goal (5271.7); top SIGNOFF OPEN on levels alone (cell area 1651.4 against 1708); 800 ps met at both levels (views 765.5 ps); every project check, hand-off and hold margin passed",128.0 / 121.3 (func); 39.1 / 32.4 (func_1g25),0.0,5.0 / 4.8,,0,5272 / 1651
73_ci,2026-12-25,b15cb96,partition and top (CI),"CI passed in 32 min 50 s, beside run 72; final DEFs byte for byte equal to run 72's",,,,,,
74_ci,2026-12-25,9585ed2,partition and top (CI),"CI passed in 27 min 44 s alone on the machine; final DEFs byte for byte equal to run 72's",,,,,,
