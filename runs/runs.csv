run,record,stage reached,setup WNS ns,setup TNS ns,hold WNS ns,overflow,DRC markers,cell area um2,utilization %,note
1,,3_2_detail_place,0.88,0,,,,,49.1,"30512 cells (567123 um2 synthesized); one select register per picture"
2,channel_registers.rst,3_2_detail_place,1.00,0,,,,728877,49.4,"29987 cells; one select register per bank half; 303 of 390 select and read registers in their channels"
3,channel_registers.rst,3_2_detail_place,-5.08,-81.49,,,,730406,49.5,"channel regions kept through legalization: cells pushed up to 492 um"
4,channel_registers.rst,3_2_detail_place,0.55,0,,,,730406,49.5,"regions removed after global placement: 365 of 390 in their channels"
5,channel_registers.rst,3_2_detail_place,0.45,0,,,,727777,49.4,"regions 40 um short of the channel ends: 390 of 390"
6,metal5_straps.rst,5_2_detail_route,1.09,0,0.10,0,2201,754384,50.1,"clock tree, global and detailed route; Metal5 straps 0.18 um from the rails' via stacks"
7,metal5_straps.rst,6_1_final,1.04,0,0.00,0,0,762095,50.3,"straps centred in their rows; 2 channel registers pushed to a channel mouth; the whole sign-off run read this layout"
8,routed.rst,6_1_final,1.10,0,0.04,0,0,759894,50.2,"regions 80 um short of the channel ends; every check of the flow passes"
9,routed.rst,6_1_final,1.16,0,0.05,0,0,759896,50.2,"slew and capacitance repaired with a 15% margin after sign-off read 303 fF on a 300 fF pin in run 7"
10,routed.rst,6_1_final,1.17,0,0.07,0,0,,50.2,"hold margin 0.15 ns after sign-off read -0.042 ns at the fast corner on a bank's A_DIN (run 7); now in build/flow"
11,signoff_closing.rst,6_1_final,1.00,0,0.06,0,0,,,"trial: estimates from the kit's extraction rules and a second limit repair at global route; rebuffer1158/X at 0.29 of 0.30 pF in the flow's own extraction; rejected"
12,signoff_closing.rst,6_1_final,1.02,0,0.08,0,0,,,"trial: second limit repair at global route with the repair on extracted wires; the former cost 0.15 ns and touched no failing net; dropped"
13,signoff_closing.rst,6_1_final,1.17,0,0.07,0,0,765626,50.4,"limits repaired on the extracted wires after detailed routing: rebuffer9869 to inv_2; electrical passes; the whole recorded sign-off run read this layout"
14,signoff_clean_checkout.rst,6_1_final,1.15,0,0.03,0,0,765626,50.4,"make signoff from a clean clone of main at 623af0c: SIGNOFF PASS, 31 checks, and every own check passes"
15,drc_extra_rules.rst,6_1_final,,,,,0,765626,50.4,"DRC with the kit's extra rules on the layout of run 13: no marker, 28 minutes"
16,eco.rst,6_1_final,-0.22,-0.61,0.07,0,0,768770,50.6,"ECO on the routed base: 189 cells added (22 registers), 44 removed, 56 moved; sign-off setup -0.726 ns at the slow corner, hold +0.032 ns; frozen placement 100 changes; equivalence, DRC, LVS, IR pass"
17,eco_closure.rst,6_1_final,1.17,0,0.07,0,0,765626,50.4,"base: whole sign-off run with the outline goal in the limits: SIGNOFF PASS, setup +1.153 ns, hold +0.032 ns, figures as recorded"
18,eco_closure.rst,6_1_final,-0.94,-13.55,0.05,0,0,,,"ECO trial: T_ECO flag for each node formed at load; load path through the classifier misses, ECO A 547 added and 30 moved; rejected"
19,eco_closure.rst,6_1_final,0.07,0,0.05,0,0,,,"ECO: compare on the depth 0 to 2 count, sign-off's RC corners in the repair, few-cell repair; 3 changed endpoints missed on 512 patterns, not equivalent at dec_data[38]"
20,eco_closure.rst,6_1_final,-0.31,-0.63,0.05,0,0,,,"ECO: 1,856 patterns find all 19 changed endpoints; ECO B's foreground count misses on the classification path"
21,eco_closure.rst,6_1_final,0.15,0,0.05,0,0,770108,50.5,"ECO: raw foreground bits registered with the pair sums; sign-off setup +0.153 ns, hold +0.046 ns, every check passes but the record; ECO A 316 and ECO B 66 cells added or moved"
22,views.rst,6_1_final,,,,,,,,"hand-off views of both revisions from the layouts of runs 17 and 21; every port of the Liberty views within 20 ps of the routed block but bgo_ready (55 ps at slow, its net lumped at the pin); make views-check passes at 60 ps; SPEF equal to sign-off's"
23,release.rst,6_1_final,1.15,0,0.03,0,0,765626,50.4,"make signoff in a clean clone of 79e0acb: both revisions rebuilt, SIGNOFF PASS on both, every own check passes; ECO setup +0.153 ns, hold +0.046 ns, cell area 770108 um2; figures recorded"
24,release.rst,6_1_final,1.15,0,0.03,0,0,765626,50.4,"make release in the same clone: SIGNOFF PASS under the release bars on both revisions, 31 checks each"
25,drc_extra_rules.rst,6_1_final,,,,,0,770108,50.5,"DRC with the kit's extra rules on the ECO layout of runs 21 and 23: no marker, 29 minutes"
26,bottom_row_case.rst,,,,,,,,,"bench with busy bottom-row CTUs of every height: base 28 of 30 mutants, ECO 29 of 30, 20 of 20 control on both; 34 of 34 showable row-compare faults caught (26 before); mutant 13 equivalent (row 4's compare)"
27,power_paced.rst,6_1_final,,,,,,,,"power with the workload paced to 588 cycles per CTU: base 65.60 mW, ECO 65.79 mW (131.03 and 131.23 at 258 cycles)"
28,density.rst,6_1_final,,,,,,765626,50.4,"the kit's density rules on the base GDS, for information: every minimum density fails (Activ 32.3% to TopMetal2 0%), no maximum; fill is the chip's"
29,views.rst,6_1_final,,,,,,,,"Liberty views of mode shift for both revisions at three corners; every shift port within 20 ps of the routed block but bgo_ready (55 ps at slow); make views-check passes at 60 ps in both modes"
30,release.rst,6_1_final,1.15,0,0.03,0,0,765626,50.4,"make signoff in a clean clone of 8d744a0 (new bottom-row cases, pacing, shift views): both revisions rebuilt, SIGNOFF PASS on both, every own check passes; figures as run 23"
31,views.rst,6_1_final,,,,,,,,"typical Liberty views of both modes and revisions timed at the boundary: every port within 20 ps but bgo_ready (44 ps setup, 38 ps hold); make views-check now times all three corners"
32,compact_floorplan.rst,5_1_global_route,0.47,0,0.02,35,,782618,73,"compact: the reviewed plan (strip 80 um, channels 70.22 um, pins at 4.32 um, density 0.60); overflow in the strip over the fields and along their outer ends; 6 antenna violations"
33,compact_floorplan.rst,3_1_global_place,,,,,,,,"compact: fields to the south under a 188 um strip, channels 77.78 um, pins at 1.92 um; global placement stops, target 0.60 below the minimum of 0.6051"
34,compact_floorplan.rst,5_1_global_route,0.04,0,0.06,1,,776895,73,"compact: as 33 at density 0.72; difference array in the strip over the west field, 6072 edges above the adjusted capacity"
35,compact_floorplan.rst,5_1_global_route,0.73,0,0.10,13,,769371,73,"compact: fields back at the north under a 40 um strip; repair buffers in the strip over the fields route down the die's edges"
36,compact_floorplan.rst,5_1_global_route,1.04,0,0.15,0,,777641,73,"compact: placement blockage over the strip above each field; 22 edges above the adjusted capacity, all with free tracks; 5 antenna violations on port nets over the west field"
37,compact_floorplan.rst,6_1_final,1.17,0,0.04,0,0,,72,"compact: north pins at 1.44 um over the center column; 12 edges above the adjusted capacity, all with free tracks; routed with 0 markers; sign-off finds prv_data[106] without a port buffer"
38,compact_closing.rst,6_1_final,1.17,0,0.09,0,0,763186,72.5,"compact: ECO stage on the routed database buffers prv_data[106]; sign-off setup +1.175 ns, hold +0.108 ns, every check but the record passes; every own check passes"
39,compact_closing.rst,6_1_final,,,,,,,,"compact views of both modes at three corners: every output within 12 ps of the block, every input within 45 ps (15 over 20 ps, prv_data); make views-check passes"
40,compact_closing.rst,6_1_final,,,,,,,,"compact power with the workload paced to 588 cycles per CTU: 64.53 mW (129.45 at 258 cycles)"
41,compact_closing.rst,6_1_final,1.175,0,0.108,0,0,763186,72.5,"make signoff in a clean clone of 9f9b157: all three configurations rebuilt, SIGNOFF PASS on each, every own check passes; base and ECO figures as run 23; compact figures recorded"
42,compact_closing.rst,6_1_final,1.175,0,0.108,0,0,763186,72.5,"make release in the clone of run 41 at 18755c9: SIGNOFF PASS under the release bars on all three configurations, 31 checks each; every own check passes"
43,compact_closing.rst,6_1_final,,,,,0,763186,72.5,"DRC with the kit's extra rules on the compact GDS: no marker in 862 rules, 16 minutes"
44,compact_spares.rst,5_1_global_route,0.31,0,0.15,0,,,74.0,"compact with 93 spare clusters (3,348 cells, 36,359 um2) placed after global placement; global route stops on the antenna rule at prv_data[107], an input without a port buffer"
45,compact_spares.rst,5_1_global_route,,,,0,,,74.0,"port buffering fixed at its cause (repair buffers removed from inputs first): 432 port buffers as in the base; global route stops on the antenna rule at cur_data[79] after hold repair"
46,compact_spares.rst,6_1_final,1.167,0,0.052,0,0,803044,72.6,"antennas repaired again after global-route repair; SIGNOFF PASS on the compact with spares, recorded; every own check passes; utilization with spares 74.0%"
47,compact_metal_eco.rst,6_1_final,-25.01,-410.90,0.06,0,0,803044,72.6,"metal-only change, cones copied up to the registers: 400 cells, the walk's next-node logic rebuilt from spares, 46 of 47 NAND3 spares used"
48,compact_metal_eco.rst,6_1_final,-19.33,-457.88,0.06,0,0,803044,72.6,"splice point at the stop decision mends 17 of 19 endpoints; 347 cells; 20 new gates left on the recurrence"
49,compact_metal_eco.rst,6_1_final,-5.76,-135.87,0.06,0,0,803044,72.6,"synthesis without NAND3 and MUX2, spares for the longest chains first; 409 cells"
50,compact_metal_eco.rst,6_1_final,-5.53,-130.58,0.06,0,0,803044,72.6,"three refinement passes; sign-off setup -5.58 ns, and cmd_data[6] met logic without its port buffer"
51,compact_metal_eco.rst,6_1_final,-4.90,-108.18,0.05,0,0,803044,72.6,"input port nets never matched; SIGNOFF OPEN with the setup row alone (-4.90 ns), frozen figures 0, equivalence proved, XOR of the base layers empty"
52,compact_metal_eco.rst,6_1_final,,,,,,,,"layouts of runs 46 and 51 at commit 517d809: power at 588 cycles per CTU 66.46 mW (compact) and 66.50 mW (compact ECO); views of both written, make views-check passes on all four configurations, every compact port within 20 ps"
53,compact_metal_eco.rst,6_1_final,-4.901,-108.7,0.050,0,0,803044,72.6,"make signoff in a clean clone of 517d809, 49 minutes: all four configurations rebuilt; SIGNOFF PASS on base, ECO and compact, SIGNOFF OPEN on the compact ECO revision with the setup row alone; every own check passes; figures as runs 23, 46 and 51"
54,compact_metal_eco.rst,6_1_final,1.167,0,0.052,0,0,803044,72.6,"make release in the clone of run 53 at 517d809, 32 minutes: SIGNOFF PASS under the release bars on base, ECO and compact, 31 checks each; no release run for the compact ECO revision, which is open; every own check passes"
55,scan_enable.rst,6_1_final,1.153,0,0.032,0,,765626,50.4,"signoff --only timing,crossings --record on the four layouts of release 1.2 with scan_en free in shift: every group passes (compact ECO revision: its listed setup row only); scan_en worst setup +19.42 ns slow, hold +0.191 ns fast on the base, 7,298 pins; figures as before but exceptions 3 and timed endpoints"
56,scan_enable.rst,6_1_final,,,,,0,803044,72.6,"kit's extra DRC rules (862) on the compact and the compact ECO revision of release 1.2: no marker on either"
57,scan_enable.rst,6_1_final,,,,,,803044,72.6,"compact's drop traced on the sign-off outputs of runs 41 and 46: grid unchanged, no spare near the worst spots; more current after a new placement and clock tree at one-sided VSS rail ends and one VDD stack"
58,scan_enable.rst,6_1_final,,,,,,,,"views and views-check of all four configurations: shift views carry scan_en setup and hold; every port within 20 ps but bgo_ready of base and ECO (55 ps); views age check now covers the constraints"
59,scan_enable.rst,6_1_final,1.153,0,0.032,0,0,765626,50.4,"make signoff in a clean clone of 9cf42de, 49 minutes: SIGNOFF PASS on base, ECO and compact, SIGNOFF OPEN on the compact ECO revision with its setup row alone; every own check passes; figures as recorded; DEF, netlist and GDS of all four equal to release 1.2 (run 53) by make layout-digest"
60,scan_enable.rst,6_1_final,1.153,0,0.032,0,0,765626,50.4,"make release in the clone of run 59 at 9cf42de, 32 minutes: SIGNOFF PASS under the release bars on base, ECO and compact, 31 checks each; no release run for the compact ECO revision, which is open; every own check passes"
61,low_power.rst,6_1_final,,,,,,,,"make power-analysis on the base of release 1.3: 65.602 mW at 588 cycles per CTU and 131.031 at 258; flops 30.6 mW at 588, 3,755 flops behind recirculating enables draw 17.4 mW while loading in under 6% of cycles; register loads from RTL simulations of both workloads"
62,low_power.rst,6_1_final,1.21,0,0.09,,,,,"first low-power RTL: every bench run failed with the pending set's gate closed in reset (defaults lost from a random start); with it open in reset the bench passed and the first layout, 86 gates, drew 38.50 mW at 588 cycles (setup and hold from the flow)"
63,low_power.rst,6_1_final,0.879,0,0.057,0,0,,,"85 gates, gates at their flops' centroid, SRAM clocks aligned to their gated read registers, hold repaired on routed wires: sign-off passed all but its record, 39.93 mW at 588 cycles, 2,872 hold buffers against the base's 967"
64,low_power.rst,4_1_cts,,,,,,,,"hold buffer trace: 2,295 ends between two gates' subtrees under the 0.15 ns margin from the derate on unshared clock paths, 88 missing; flops repaired to 0.10 ns and banks kept at 0.15 ns by SRAM clock pin uncertainty: 904 hold buffers; sign-off's electrical check then failed on one buffer at 316.1 fF, mended by a limit repair on the routed extraction"
65,low_power.rst,6_1_final,1.010,0,0.077,0,0,713631,49.0,"signoff --record of sultana_mdu_lp at a1936c2: SIGNOFF PASS, 30 passed; 39.913 mW at 588 cycles (goal 49.0), drop 0.059%; mutants 26 of 30; every own check passes, the clock gate checker and quadtree walk among them"
66,low_power.rst,6_1_final,,,,,,,,"make power-full-rate and power-compare: 111.14 mW at 258 cycles against the base's 131.03; drop 0.11% on VDD and 0.10% on VSS at that power"
67,low_power.rst,6_1_final,,,,,,,,"views-lp and views-check-lp: every port within 20 ps but bgo_ready and prv_data[1] in shift, 38.4 ps at worst; VIEWS CHECK PASS"
68,low_power.rst,6_1_final,1.010,0,0.077,0,0,713631,49.0,"make signoff in a clean clone of 831eeb4, 59 minutes: SIGNOFF PASS on base, ECO, compact and low-power revision, SIGNOFF OPEN on the compact ECO revision with its setup row alone; every own check passes; figures as recorded; four earlier layouts equal to release 1.3 by make layout-digest, the low-power layout equal to run 65's (figures of the low-power revision)"
69,low_power.rst,6_1_final,1.010,0,0.077,0,0,713631,49.0,"make release in a second clean clone of 831eeb4, 44 minutes: SIGNOFF PASS under the release bars on base, ECO, compact and low-power revision, 31 checks each; no release run for the compact ECO revision; every own check passes"
70,speed_grade.rst,6_1_final,-0.513,-98.57,0.032,,,,,"make speed-analysis: the base's final layout timed by sign-off under the 150 MHz grade's constraints; 581 register ends and 103 outputs miss; the base's placed database under ideal clocks for comparison"
71,speed_grade.rst,6_1_final,-0.429,-6.52,0.073,,,,,"sultana_mdu_fast: the base's RTL synthesized at 6.667 ns (30,061 cells by synthesis's count), the base's stages; every logic class meets, the SRAM reads and one output miss"
72,speed_grade.rst,6_1_final,-0.071,-0.07,0.067,,,,,"macro clock pins moved up the tree by a planned advance, 0.70 ns for the neighbor SRAM and 0.30 ns for the banks; bgo_data[81] misses"
73,speed_grade.rst,6_1_final,0.241,0,0.053,0,0,788660,,"setup repaired to 0.20 ns; global route repairs antennas again after timing repair; whole sign-off run passes but the record"
74,speed_grade.rst,6_1_final,-0.201,-0.57,0.076,,,,,"each macro clock from the tree net nearest its advance, and a window of advance in the clock check; the north outputs lose 0.47 ns"
75,speed_grade.rst,6_1_final,-0.021,-0.02,0.061,,,,,"north outputs repaired against 0.30 ns more output delay after the tree; a quadtree path misses by 0.021 ns"
76,speed_grade.rst,6_1_final,0.155,0,0.084,,,,,"repair stage on the routed wires at sign-off's capacitance scales"
77,speed_grade.rst,6_1_final,0.163,0,0.088,0,0,796320,,"channel registers held through repair; neighbor SRAM window from 0.65 ns; SRAM inputs to 0.15 ns of hold on the routed wires; own checks pass; 83.30 mW at 735 cycles; views within 25 ps"
78,speed_grade.rst,6_1_final,0.163,0,0.088,0,0,796320,,"signoff --record of sultana_mdu_fast at c6d7b7e: SIGNOFF PASS, 30 passed; 175.48 mW; superseded by run 82"
79,sram_power.rst,6_1_final,,,,,,,,"make sram-power: the SRAMs' power from the simulated pin states of all six configurations at both rates, beside sign-off's estimate"
80,speed_grade.rst,6_1_final,0.153,0,0.124,,,,,"clock tree variants: spare subtree or main tree without timing, no useful skew, main tree bound 0.10, 0.07 and 0.05 ns; the subtree without timing with the main tree bounded at 0.10 ns takes 1,405 buffers against 2,298"
81,speed_grade.rst,6_1_final,0.153,0,0.124,0,0,784120,50.9,"sultana_mdu_fast at cf3b1a5: own checks pass, clock spread 0.298 ns, neighbor SRAM 0.712 ns and banks 0.306 to 0.424 ns ahead; 72.24 mW at 735 cycles; views within 26 ps"
82,speed_grade.rst,6_1_final,0.153,0,0.124,0,0,784120,50.9,"signoff --record of sultana_mdu_fast at cf3b1a5: SIGNOFF PASS, 30 passed; 164.91 mW, drop 0.12%"
83,speed_grade.rst,6_1_final,0.153,0,0.124,0,0,784120,50.9,"make signoff in a clean clone of d073d61, 77 minutes: SIGNOFF PASS on base, ECO, compact, low-power revision and speed grade, SIGNOFF OPEN on the compact ECO revision with its setup row alone; every own check passes; figures as recorded; the five earlier layouts equal to release 1.4 by make layout-digest and make lp-layout-digest, the speed grade's equal to run 81's (figures of the speed grade)"
84,speed_grade.rst,6_1_final,0.153,0,0.124,0,0,784120,50.9,"make release in a second clean clone of d073d61, 59 minutes: SIGNOFF PASS under the release bars on base, ECO, compact, low-power revision and speed grade, 31 checks each; no release run for the compact ECO revision; every own check passes"
85,memory_derivative.rst,5_1_global_route,0.50,0,0.06,1407,,,45.1,"sultana_mdu_m512 floorplan: cur and prv channels west, bgi east, channels 69.48 um, pins spread, base global placement; placed +0.475; 130% at the west die edge"
86,memory_derivative.rst,5_1_global_route,0.20,0,0.12,,,,45.1,"85 with the channels fenced for their registers; 0.7% of the die over 100%; 99 bgo output buffers over or below the east field"
87,memory_derivative.rst,5_1_global_route,1.03,0,0.15,751,,,45.1,"86 with the north pins closed up at 1.44 um over the centre and no cell over the fields; all edges with free tracks, 102% at the cur mouth"
88,memory_derivative.rst,5_1_global_route,0.99,0,0.11,121,,,45.1,"87 with each channel's registers stitched along it; placed +0.069; tightest edge 92%; kept (commit 4368d67)"
89,memory_derivative.rst,5_1_global_route,0.91,0,0.15,416,,,45.1,"88 with prv under bgi in the east field; placed -0.317 at the array; worse on every figure"
90,memory_derivative.rst,5_1_global_route,0.98,0,0.13,377,,,45.1,"88 with the pins spread at 4.80 um; 67 port cells stranded below or over a field"
91,memory_derivative.rst,6_1_final,0.438,0,0.047,0,0,695594,50.6,"sultana_mdu_m512 at 4368d67 by sign-off: 29 checks pass, record missing; 90.23 mW at 513 cycles, 79.54 mW at 588; drop 0.095%; views within 14.1 ps"
92,memory_derivative.rst,6_1_final,0.438,0,0.047,0,0,695594,50.6,"signoff --record of sultana_mdu_m512 at 935e274: SIGNOFF PASS, 30 passed, faults 7 of 7; own checks pass; mutants 29 of 30, control 18 of 20; drop 0.095%"
93,memory_derivative.rst,6_1_final,0.438,0,0.047,0,0,695594,50.6,"make signoff in a clean clone of b2ee267, 69 minutes: SIGNOFF PASS on base, ECO, compact, low-power revision, speed grade and memory derivative, SIGNOFF OPEN on the compact ECO revision with its setup row alone; every own check passes; the six earlier layouts equal to release 1.5 by make layout-digest, lp-layout-digest and fast-layout-digest, the memory derivative's equal to run 92's (figures of the memory derivative)"
94,memory_derivative.rst,6_1_final,0.438,0,0.047,0,0,695594,50.6,"make release in a second clean clone of b2ee267, 56 minutes: SIGNOFF PASS under the release bars on base, ECO, compact, low-power revision, speed grade and memory derivative, 31 checks each; no release run for the compact ECO revision; every own check passes"
95,integration_trial.rst,bench,,,,,,,,"trial bench generated from the locked bench at f42ad77: all ten runs pass at the top's ports, 258 cycles per CTU, latency 97; sign-off bench, coverage and mutants on the top: 27 of 30, control 18 of 20"
96,integration_trial.rst,3_1_global_place,-6.87,-2051.18,,,,,,"trial top to global placement at e7e549b in a clean clone: 4638 cells, 1190 registers; die 2907.36 x 2646.00 um; 4044 cells fenced north, 590 south, 3 in neither; chains 1038 and 152; neighbors on an ideal clock, cause of the setup miss not traced"
97,integration_trial.rst,6_1_final,1.39,0,0.15,0,0,123325,53.4,"trial layout at 83ccec8 (final DEF b654a425; 641cbec gives the same): chains 520 and 670, stems ahead of the fetch and search subtrees; flat timing within 0.058 ns of the view (bgo_ready), flat setup +1.153 and hold +0.032; neighbors' clock +0.030 slow and -0.010 fast from T; block drop from TopVia2 0.095% VDD 0.115% VSS; pin access 616 of 616 and 620 of 620; strict antenna deck 0 markers; flow figures in the setup and hold columns"
98,integration_trial.rst,6_1_final,1.363,0,0.135,0,0,123325,53.4,"signoff --record of sultana_mdu_trial on run 97's layout: every check passed but faults, which passed 5 of 5 in --only faults at ff7eba3; 142.7 mW, drop 0.094%, 32,459 cells over both levels; two M4.d markers inside the black-boxed block not counted"
99,integration_trial.rst,6_1_final,-1.15,,0.06,236,0,,,"probe: the trial top with the memory derivative's abstract at d3fcce8, not signed off: global route overflow 236 (Metal3 139, Metal5 90, Metal2 7), 0 detailed-route markers, sign-off DRC pass; flow setup and hold in the columns"
100,integration_trial.rst,6_1_final,1.363,0,0.135,0,0,123325,53.4,"make signoff in a clean clone of bce76f8, 103 minutes: SIGNOFF PASS on base, ECO, compact, low-power revision, speed grade, memory derivative and sultana_mdu_trial, SIGNOFF OPEN on the compact ECO revision with its setup row alone; every own check passes; the seven earlier layouts equal to release 1.6 by the four layout digests, the trial's DEF equal to run 97's (figures of the trial)"
101,integration_trial.rst,6_1_final,1.363,0,0.135,0,0,123325,53.4,"make release in a second clean clone of bce76f8, 98 minutes: SIGNOFF PASS under the release bars on the seven that pass, 31 checks each; no release run for the compact ECO revision; every own check passes"
102,drc_extra_rules.rst,6_1_final,,,,,0,,,"the command's DRC with the kit's extra rules on each released layout alone, clean clone of bce76f8 (layouts of run 100): base 0 markers in 2,476 s at -j 4, ECO revision 0 in 2,782 s at -j 3; the compact, low-power, speed grade and memory derivative ended with klayout exited with -9 (memory) and a second start of the compact pair and the derivative was stopped for the clean-clone runs; trace of the trial's two M4.d markers to the command's black-box copy"
103,integration_trial.rst,6_1_final,0.88,0,0.14,0,0,125010,53.4,"trial layout at 5fa6e60 (final DEF d34ef1dd, netlist 91c14c14): neighbors' budgets on the block's outputs in the layout's constraints and ready trees by location; budgets: fetch readies 2.156 of 3.3 ns (run 97: 5.161), every class within its budget, make trial-budgets fails on run 97 and passes; neighbors' clock +0.060 slow and -0.004 fast from T; flat timing within 0.048 ns of the view; block drop 0.095% VDD 0.115% VSS; pin access 616 and 620; strict antenna deck 0 markers; 6,306 cells placed; flow figures in the setup and hold columns"
104,integration_trial.rst,6_1_final,0.788,0,0.153,0,0,125010,53.4,"sign-off of sultana_mdu_trial on run 103's layout: figures recorded at 6d3f046 by runs of every check that gives one (setup +0.788 on rst_n recovery into the fetch synchronizer, hold +0.153, 142.6 mW, 374,835 um of wire); a full run with the release 1.7 base run for the block: SIGNOFF PASS, 31 checks, DRC with the extra rules 2,976 s, faults 6 of 6, record 17 of 17, with the two project-own tool rows in signoff/pending; the two M4.d markers of the black-box copy again, not counted"
105,integration_trial.rst,6_1_final,0.788,0,0.153,0,0,125010,53.4,"make signoff in a clean clone of 6d3f046, 3 h 47 min, SIGNOFF_JOBS=4 SIGNOFF_THREADS=2: SIGNOFF PASS with the kit's extra DRC rules on base (DRC 5,944 s), ECO (5,858 s), compact (4,369 s), low-power (4,472 s), speed grade (5,134 s), memory derivative (3,435 s) and sultana_mdu_trial (5,172 s); SIGNOFF OPEN on the compact ECO revision (4,539 s) with its setup row alone; every own check passes, trial-budgets among them; the seven block layouts equal to release 1.7 by the four layout digests, the trial's DEF and netlist equal to run 103 (figures of the trial); make release in a second clone stopped for memory after the base and ECO release runs passed"
106,integration_trial.rst,6_1_final,0.788,0,0.153,0,0,125010,53.4,"make release in the clone of run 105 at d350ab7, 108 minutes, SIGNOFF_JOBS=4 SIGNOFF_THREADS=3 TRIAL_SIGNOFF_THREADS=3: SIGNOFF PASS under the release bars on base, ECO, compact, low-power, speed grade, memory derivative (main rules, 744 to 1,354 s) and sultana_mdu_trial (main and extra rules, 3,314 s), 31 checks each; no release run for the compact ECO revision; every own check passes; the trial's mutant check passes with its five survivors of runs 100 to 105 (figures of the trial)"
107,integration_trial.rst,6_1_final,1.153,0,0.032,0,0,765626,50.4,"the trial's five surviving mutants through both benches, the own checks and port traces: 6 caught by command-decoder, 28 by reset-xcheck, 20 and 95 by the new make port-rules, 102 equivalent by argument (the equivalence checker undecided on 102 and 28); make revision-port-rules on the low-power and memory derivative RTL; the base's sign-off at a1442bf with the two new faults: SIGNOFF PASS, 31 checks, faults 8 of 8, DRC with the extra rules 1,667 s at -j 4 (figures of the base)"
