run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
01a,sram_trial,detailed route,,,,,7,,01_sram_pin_access.rst
01b,sram_trial,detailed route,,,,,2,,01_sram_pin_access.rst
01c,sram_trial,detailed route,,,,,0,,01_sram_pin_access.rst
02a,sf_slice,synthesis,,,,,,7254,02_first_synthesis.rst
02b,sf_core,synthesis,,,,,,7988,02_first_synthesis.rst
03a,sf_slice,floorplan,,,,,,,03_slice_floorplan.rst
03b,sf_slice,global placement,,,,7.3 % tiles (RUDY),,8186,03_slice_floorplan.rst
03c,sf_slice,global placement,,,,7.5 % tiles (RUDY),,8186,03_slice_floorplan.rst
03d,sf_slice,global placement,,,,7.5 % tiles (RUDY),,8186,03_slice_floorplan.rst
04,sf_slice,timing repair after placement,0.008,0.000,ideal clock,2725 congested gcells,,8279,04_slice_placement.rst
05,sf_core,global placement,,,,71.8 % tiles (RUDY),,76851,05_top_placement.rst
06,sf_slice,global placement,,,,,,,06_slice_fences.rst
07,sf_slice,global route after repair,-0.279,-3.436,ideal clock,9125 congested gcells,,8441,07_slice_repaired.rst
08,sf_core,global placement,,,,,,76805,08_top_chains.rst
09,sf_core,global placement (failed),,,,,,,09_top_port_fences.rst
10,sf_core,global placement,-0.243,-17.877,ideal clock,13811 congested gcells (unlegalized),,76805,10_top_repair.rst
11,sf_slice,clock tree and repair,0.002,,0.000,,,,11_slice_clock_tree.rst
12,sf_core,clock tree and repair,0.000,,-0.143,,,,12_top_clock_tree.rst
13a,sf_slice,global route,-0.027,-0.038,-0.014,61012,,,13_first_route.rst
13b,sf_slice,detailed route (iterations 0 and 1),,,,,87543,,13_first_route.rst
13c,sf_core,global route,-0.518,-43.546,-0.217,351521,,,13_first_route.rst
13d,sf_core,detailed route (stopped in iteration 0),,,,,,,13_first_route.rst
15a,sf_core,global route of run 12's tree with M7 freed (no repair),-0.157,-6.151,-0.233,6501,,,15_top_second_pass.rst
15b,sf_core,clock tree with trees below the gates (stopped at the buffer limit),-0.330,,-0.256,,,,15_top_second_pass.rst
15c,sf_core,clock tree and repair (stopped at the buffer limit),-0.285,-11.211,-0.453,,,,15_top_second_pass.rst
15d,sf_core,global route of 15c with its hold buffers (dropped),-0.615,,-0.596,50590,,,15_top_second_pass.rst
15e,sf_core,global route of the tree without hold repair,-0.685,,-0.620,48263,,,15_top_second_pass.rst
15f,sf_core,detailed route (iterations 0 and 1),,,,,13004,,15_top_second_pass.rst
15g,sf_core,finish (flow extraction),-0.651,-101.822,,,,,15_top_second_pass.rst
16a,sf_slice,whole sign-off (repeated),-0.129,,-0.016,,,,16_second_signoff.rst
16b,sf_core,whole sign-off (killed for memory; remaining checks with --only),-0.651,,-0.590,,12238,,16_second_signoff.rst
16c,core,flat timing extracted (func SS),-0.651,-493.053,-0.590,,,,16_second_signoff.rst
17a,sf_core,whole sign-off (killed for memory in drc),,,,,,,17_top_checks_and_ir.rst
17b,sf_core,sign-off lvs alone (killed at 49 GB),,,,,,,17_top_checks_and_ir.rst
17c,sf_core,sign-off drc alone (result lost with the machine),,,,,,,17_top_checks_and_ir.rst
17d,sf_core,IR replica with the slice pins in pieces and 8.0 um M9 straps,,,,,,,17_top_checks_and_ir.rst
18a,sf_slice,global route of the placed slice with groups at the ends (scratch),,,,55762,,,18_slice_floorplan_trial.rst
18b,sf_slice,global route of the placed slice with a group per quarter (scratch),,,,39732,,,18_slice_floorplan_trial.rst
19a,sf_slice,global route (groups per quarter),-0.148,-10.764,-0.010,44992,,,19_third_pass.rst
19b,sf_slice,detailed route (iterations 0 and 1),,,,,54161,,19_third_pass.rst
19c,sf_slice,whole sign-off,-0.214,,-0.013,,,,19_third_pass.rst
19d,sf_core,clock tree (clusters of 6 and split gates) and setup repair,-0.024,,,,,,19_third_pass.rst
19e,sf_core,global route,-0.161,-9.223,-0.285,18003,,,19_third_pass.rst
19f,sf_core,detailed route (iterations 0 and 1),,,,,3907,,19_third_pass.rst
19g,sf_core,sign-off without the decks,-0.128,,-0.267,,,,19_third_pass.rst
19i,core,flat timing extracted (func SS),-0.246,-142.987,-0.334,,,,19_third_pass.rst
19h,sf_core,sign-off drc alone,,,,,5096,,19_third_pass.rst
19j,sf_core,sign-off without the decks (with --record),-0.128,,-0.267,,,,19_third_pass.rst
20a,sf_slice,global placement (quarter fences around two SRAMs; legalization failed),-0.283,-203.987,,,,9113,20_slice_two_rows.rst
20b,sf_slice,global placement (network fenced; improvement pass broke the fences),-0.285,-178.709,,,,9102,20_slice_two_rows.rst
20c,sf_slice,global placement (quarter 1 free; legalization failed),,,,,,9109,20_slice_two_rows.rst
20d,sf_slice,global placement (fences as single rectangles),-0.263,-171.615,,,,9117,20_slice_two_rows.rst
20e,sf_slice,global route of the repaired placement (scratch; SRAM 7 beside SRAM 3; not kept),-0.183,-147.172,,3844,,9115,20_slice_two_rows.rst
20f,sf_slice,repair after placement (floorplan of 20d),-0.183,-121.044,0.000,,,,20_slice_two_rows.rst
20g,sf_slice,global route of the repaired placement (scratch; no clock tree),-0.204,-137.827,,3875,,,20_slice_two_rows.rst
20h,sf_slice,clock tree and repair,-0.211,-167.025,-0.004,,,,20_slice_two_rows.rst
20i,sf_slice,global route,-0.259,-191.259,-0.006,4952,,,20_slice_two_rows.rst
20j,sf_slice,global route (mirror budget 0; chains end at the inner edge; corridor 12 rows; legalizer reach the whole slice),-0.107,-4.464,-0.034,2969,,,20_slice_two_rows.rst
21a,sf_core,global placement (fences in three regions with gaps; diverged),,,,,,,21_top_two_rows.rst
21b,sf_core,global placement (queue control free; scratch),,,,,,,21_top_two_rows.rst
21c,sf_core,global placement (every port buffer held; repair stopped),,,,,,,21_top_two_rows.rst
21d,sf_core,global placement (make place-core; legalization failed),,,,,,,21_top_two_rows.rst
21e,sf_core,global placement (cells walled in between fences; stopped),,,,,,,21_top_two_rows.rst
21f,sf_core,repair after placement (make place-core and repair-core),-0.896,-18.968,,,,83731,21_top_two_rows.rst
21g,sf_core,legalized placement (west end fenced; scratch),-3.386,-600.299,,,,,21_top_two_rows.rst
21h,sf_core,repair after placement (free cells adopted by port; scratch),-0.896,-12.215,0.006,,,83716,21_top_two_rows.rst
21i,sf_core,global route of 21h (scratch; no clock tree),-1.931,-37.227,,12347,,,21_top_two_rows.rst
21j,sf_core,repair after placement (merged reset stage free; not kept),-0.896,-12.489,,,,,21_top_two_rows.rst
22a,sf_slice,global route of 20j again (40 congestion passes; scratch),,,,3065,,,22_slice_inner_end.rst
22b,sf_slice,global placement (quarter 3 west of SRAM 7; cut through SRAM 6 64.5 %; not kept),,,,,,,22_slice_inner_end.rst
22c,sf_slice,global placement (slice 310.608 x 59.52 um; strip not 5:1; not kept),,,,,,,22_slice_inner_end.rst
22d,sf_slice,global placement (lanes below the SRAM row; diverged),,,,,,,22_slice_inner_end.rst
22e,sf_slice,global route of the repaired placement (quarter 3 channel; lanes below the SRAM row; scratch),,,,4102,,,22_slice_inner_end.rst
22f,sf_slice,global route (quarter 3 channel; SRAM 3 innermost; commit 574c146),-0.056,-4.830,-0.044,3731,,,22_slice_inner_end.rst
22g,sf_slice,global route of 22f without the egress feedthroughs (estimate; scratch),,,,1716,,,22_slice_inner_end.rst
22h,sf_slice,global route (egress pieces out at the inner edge),-0.107,-7.103,-0.029,2313,,,22_slice_inner_end.rst
23a,sf_core,repair after placement (M7 not derated; M7 straps 0.288 um; reset stages kept),-0.086,-0.403,0.000,,,83769,23_top_global_route.rst
23b,sf_core,global route of 23a (scratch; no clock tree),-0.296,-5.152,0.000,1457,,,23_top_global_route.rst
23c,sf_core,global route of 23a with M6 not derated (scratch; no clock tree),-0.257,-4.081,0.000,247,,,23_top_global_route.rst
23d,sf_core,global route of 23c with 20 congestion passes (scratch; not kept),-0.590,-78.073,0.000,50,,,23_top_global_route.rst
23e,sf_core,global placement (tag-store readers in the south band; stopped in repair),,,,,,,23_top_global_route.rst
23f,sf_core,repair after placement (port 0 channel fence to the west end; not kept),-0.086,-0.403,0.000,,,83768,23_top_global_route.rst
23g,sf_core,global route of 23f (scratch; not kept),-0.244,-5.802,0.000,322,,,23_top_global_route.rst
23h,sf_core,repair after placement (make place-core and repair-core; M6 not derated),-0.086,-0.403,0.000,,,83769,23_top_global_route.rst
23i,sf_core,global route of 23h (scratch; no clock tree),-0.257,-4.081,0.000,247,,,23_top_global_route.rst
22i,sf_slice,global route of the repaired placement (inner fence 8.64 um from the edge; quarter 3 clear of the SRAM pins; scratch),,,,1640,,,22_slice_inner_end.rst
22j,sf_slice,global route (SRAM 3 5.4 um west; inner end 17.3 um),-0.055,-4.073,-0.013,1365,,,22_slice_inner_end.rst
22k,sf_slice,global route of 22j before the tree with M5 and M6 derated 0.10 (scratch; not kept),,,,788,,,22_slice_inner_end.rst
24a,sf_slice,global route (M6 straps 0.16 um; SRAM M5 straps at 5.4 um),-0.107,-11.131,-0.088,934,,,24_slice_margin.rst
24b,sf_slice,global route of 24a with M4 and M6 reserves 0.10 (scratch; not kept),,,,754,,,24_slice_margin.rst
24c,sf_slice,global route (far-input registers fenced beside SRAM 3; not kept),-0.054,-0.923,-0.043,1821,,,24_slice_margin.rst
24d,sf_slice,global route (placement density 0.55; not kept),-0.034,-1.469,-0.020,1918,,,24_slice_margin.rst
24e,sf_slice,global placement (edge strip 12.96 um; diverged),,,,,,,24_slice_margin.rst
24f,sf_slice,global route (24a with two cycles from mirror),-0.042,-3.332,-0.028,1802,,,24_slice_margin.rst
24g,sf_slice,global route (far outputs on the south edge of the inner column; not kept),-0.077,-6.548,-0.011,3667,,,24_slice_margin.rst
24h,sf_slice,global route (partial blockage over the east end of the inner fence),-0.036,-2.475,-0.024,1260,,,24_slice_margin.rst
24i,sf_slice,global route of 24f with reserves 0.10 on M4 and M5 and none on M6 (scratch; not kept),-0.046,-0.371,-0.008,232,,,24_slice_margin.rst
24t,sf_core,global route of the repaired placement (slice of 24a; scan_in gates; scratch; no clock tree),-0.180,-3.180,0.000,1280,,,24_slice_margin.rst
24j,sf_slice,global route (24h with reserves 0.15 on M4 and M5 and none on M6),-0.015,-0.432,-0.021,0,,,24_slice_margin.rst
24j,sf_slice,detailed route (12 threads),,,,,0,,24_slice_margin.rst
24j,sf_slice,ECO on the routed database (extracted),0.000,0.000,-0.004,,0,,24_slice_margin.rst
24u,sf_core,global route after the tree (views of the routed slice of 24j; no hold repair after the tree),-0.349,-27.499,-0.357,2088,,,24_slice_margin.rst
25,sf_slice,IR experiments on the routed slice of 24j (grid rebuilt; signoff --only ir; best: core M5 at 2.7 um and SRAM M5 0.216 um at 2.7 um; 0.462 % worst),,,,,,,25_grid_and_tree.rst
25,sf_slice,global route (M5 grid at 2.7 um; feedthrough buffers),-0.013,,-0.006,0,,,25_grid_and_tree.rst
25,sf_slice,detailed route,,,,,0,,25_grid_and_tree.rst
25,sf_slice,ECO extraction before repair with the flow's SDC read again (ECO stopped; machine replaced),-0.075,-3.615,-0.011,,,,25_grid_and_tree.rst
25t,sf_core,global route after the tree (views of 24j; 30 congestion passes; reserves 0.15 on M3 to M5; M6 straps 0.16 um),-1.424,,-0.508,1193,,,25_grid_and_tree.rst
25t2,sf_core,global route after the tree (25t placement; clock gates on leaf outputs; hold repair after the tree),-0.972,,-0.363,1120,,,25_grid_and_tree.rst
26,sf_slice,global route (run 25 built again on a new machine; 10 threads),-0.013,-0.226,-0.006,0,,,26_slice_signoff.rst
26,sf_slice,detailed route (10 threads; 28 minutes),,,,,0,,26_slice_signoff.rst
26a,sf_slice,signoff after an ECO that rerouted every wire (clock nets included),-0.025,,-0.026,,0,,26_slice_signoff.rst
26,sf_core,global route after the tree and hold repair (views of 26a; 30 congestion passes; 6 threads),-1.025,-207.788,-0.289,1222,,,26_slice_signoff.rst
26c,sf_slice,ECO round 1 (signal nets rerouted; clock wires kept; 12 threads; own SPEF read),-0.017,-0.088,-0.010,,0,,26_slice_signoff.rst
26c,sf_slice,ECO round 2 (737 changed nets and 159 around a blocked pin rerouted; own SPEF read),-0.013,-0.104,-0.005,,0,,26_slice_signoff.rst
26c,sf_slice,signoff (slack and clocks open),-0.013,,-0.005,,0,,26_slice_signoff.rst
27,sf_core,global route of run 26's tree with M7 doubled over the slices (4 threads; 3 minutes),,,,0,,,27_top_grt_and_swaps.rst
27,sf_slice,swap stage on run 26c's ECO database (func only; own SPEF read),0.0025,0.0,0.0014,,0,,27_top_grt_and_swaps.rst
27,sf_slice,signoff (slack open: shift hold at 2 scan enable pins),0.003,,-0.0022,,0,,27_top_grt_and_swaps.rst
27,sf_core,global route after the tree and hold repair (views of 27; 12 threads),-0.225,-10.670,-0.197,0,,,27_top_grt_and_swaps.rst
27,sf_core,global route of the same tree with its inner clock nets from M5 (4 threads),-0.147,-3.329,-0.131,0,,,27_top_grt_and_swaps.rst
28,sf_slice,swap stage in func, shift and func (12 threads; own SPEF read),0.0020,0.0,0.0020,,0,,28_slice_signed_off_top_routed.rst
28,sf_slice,signoff (SIGNOFF PASS),0.0023,,0.0021,,0,,28_slice_signed_off_top_routed.rst
28,sf_core,global route after the tree and hold repair (views of 28; tree's inner nets from M5; 12 threads),-0.147,-3.328,-0.131,0,,,28_slice_signed_off_top_routed.rst
28,sf_core,detailed route stopped in iteration 58 (7 to 14 violations on M6 from iteration 35; no database),,,,,7,,28_slice_signed_off_top_routed.rst
29,sf_core,global route after the tree and hold repair (slew limit of 320 ps on every pin; views of 28; 12 threads),-0.210,-4.960,-0.152,0,,,29_top_slew_limit.rst
29,sf_core,detailed route (40 iterations; 12 threads; 49 minutes; 23.2 GB),,,,,1,,29_top_slew_limit.rst
29,sf_core,signoff (FAIL: equiv and rtl; open: routing drc slack clocks electrical; lvs and ir pass),-0.174,,-0.154,,1,,29_top_slew_limit.rst
30,sf_slice,"ECO, swap, finishing and views again (8 threads for the ECO, 12 for the rest); identical netlist, SPEF and views to 28",,,,,,,30_top_balanced_tree.rst
30,sf_slice,signoff (PASS),0.002,,0.002,,0,,30_top_balanced_tree.rst
30,sf_core,"global route after the balanced tree and hold repair (split gates, 1,916 delay cells; M8 and M9 at 5.4 um; 12 threads)",-0.166,-2.095,-0.082,0,,,30_top_balanced_tree.rst
29,both,"own checks on the final levels of 28 and 29 (scan shift, four-state, loop 14 cycles, trace pass; flat timing, clock levels, bus plan fail)",-0.183,-19.973,-0.154,,,,29_own_checks.rst
30,sf_core,detailed route (40 iterations; 12 threads; 23.5 GB),,,,,3,,30_top_balanced_tree.rst
31,sf_slice,"rebuilt from synthesis on a new machine (10 threads); global route, detailed route, ECO and swaps repeat runs 26 and 28",0.002,0.0,0.002,0,0,,31_rebuild_long_nets.rst
31,sf_slice,signoff (PASS; figures as run 28),0.0023,,0.0021,,0,,31_rebuild_long_nets.rst
31,sf_core,"global route after the tree with nets over 100 um buffered and 30 % hold buffers (12 threads); stopped",-0.230,-13.079,-0.164,151,,,31_rebuild_long_nets.rst
32,sf_core,"global route after run 30's tree again (12 threads); repeats run 30c",-0.166,-2.095,-0.082,0,,,31_rebuild_long_nets.rst
32,sf_core,"detailed route (40 iterations; 12 threads; 51 minutes; 25.1 GB); the same 3 M6 shorts as run 30; extracted: setup -236.9 ps, hold -96.3 ps",-0.237,-5.971,-0.096,,3,,31_rebuild_long_nets.rst
33,sf_slice,"global route with 150 nm inner-edge pins (rebuilt from synthesis on a new machine; 10 threads)",-0.014,-0.271,-0.005,0,,,33_inner_pins.rst
33,sf_slice,"detailed route (30 minutes); one M4 spacing violation at the north edge from iteration 5",,,,,1,,33_inner_pins.rst
33,sf_slice,"ECO rounds 1 and 2 (extracted after round 2)",-0.0010,-0.0010,-0.0047,,0,,33_inner_pins.rst
33,sf_slice,"swap stage; signoff FAIL in clocks only (port skew 51.6 ps at SS; the stage counted 1,110 of 2,033 port registers)",0.0020,,0.0017,,0,,33_inner_pins.rst
33b,sf_slice,"swap stage, finishing and views with sign-off's port registers (3 threads); signoff (SIGNOFF PASS)",0.0023,,0.0022,,0,,33_inner_pins.rst
33a,sf_core,"tree without hold repair against the slice's tree views (4 threads); placement estimates: 2,736 hold misses at FF, 413 without derates",-0.011,-0.015,-0.071,,,,33_inner_pins.rst
33,sf_core,"global route after the tree and hold repair (11,229 and 3,163 buffers; 12 threads); west slices' clock net detoured over u_slice0",-0.472,-6.476,-0.252,55,,,33_inner_pins.rst
34,sf_core,"global route after setup-only repair at placement, the tree and hold repair (12,504 buffers, RSZ-0060; 3 threads; slice views of 33b)",-0.120,-3.076,-0.110,38,,,33_inner_pins.rst
33,sf_core,"detailed route (40 iterations; 12 threads; 91 minutes; 26.2 GB); 5 markers at the inner edges, 6 at global-route overflow places",,,,,11,,33_inner_pins.rst
33,sf_core,"finished without the ECO stage; signoff FAIL (equiv and rtl clean, drc only the tool row; slack, clocks, slew, lvs shorts, ir feed point)",-0.608,,-0.278,,11,,33_inner_pins.rst
35,sf_slice,"global route after the tree (9 threads; SRAM straps 0.312 um)",-0.029,-0.637,-0.008,0,,,35_ahb_fix_ir_basis.rst
35,sf_slice,"detailed route (37 minutes)",,,,,0,,35_ahb_fix_ir_basis.rst
35,sf_slice,"ECO rounds 1 and 2 and swap stage; signoff FAIL in slack (one hold endpoint at FF) and electrical (10 slew pins); IR 0.400 % of 0.70 V",0.002,,-0.0002,,0,,35_ahb_fix_ir_basis.rst
35,sf_core,"placement with setup-only repair (5 threads; mended AHB slave)",-0.100,-0.650,,,,,35_ahb_fix_ir_basis.rst
35,sf_core,"global route after the tree and hold repair (8,525 and 1,140 buffers; 14 threads)",-0.170,-4.931,-0.090,38,,,35_ahb_fix_ir_basis.rst
35,sf_core,"detailed route (40 iterations; 14 threads; 57 minutes; 26.4 GB); 5 markers on M6",,,,,5,,35_ahb_fix_ir_basis.rst
35,sf_core,"finished with no ECO round; signoff FAIL (levels read the slice's FAIL report; open: slack, clocks, electrical, routing, drc tool row; lvs and ir pass)",-0.188,-11.280,-0.121,,5,,35_ahb_fix_ir_basis.rst
