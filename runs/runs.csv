run,date,lanes,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,core_area_um2,utilization_pct,cells,record
synth16,2026-12-20 00:10,16,synthesis,,,,,,,,116015,synth_lanes.rst
synth12,2026-12-20 00:10,12,synthesis,,,,,,,,91891,synth_lanes.rst
synth8,2026-12-20 00:10,8,synthesis,,,,,,,,66998,synth_lanes.rst
place1,2026-12-19 23:15,8,global placement failed (GPL-0301),,,,,,33412,52.0,66494,place1_fence_blockages.rst
place2,2026-12-20 01:25,8,detailed placement with repair,-96.0,-26079,-16.5,0.099,,32355,52.9,68331,place2_fence_legalization.rst
place3,2026-12-20 02:30,8,detailed placement with repair,0.55,0,-16.5,0.099,,32413,52.9,67444,place3_timing_met.rst
place4,2026-12-20 07:32,8,detailed placement with repair,2.53,0,-16.65,0.195,,32413,53.0,65251,place4_rtl_paths.rst
route1,2026-12-20 08:55,8,global routing failed (GRT-0116),2.27,0,-47.7,2,,32413,59.0,90393,route1_clock_tree.rst
route2,2026-12-20 12:20,8,routed (three router rounds) and streamed; full sign-off,-29.0,-376,-11.0,0,11250,32345,59.1,89586,route2_first_pass.rst
cts_gatesA,2026-12-20 14:20,8,clock tree trial on route2's placement with gates at their registers in LVT,,,,,,,,,route3_clock_tree.rst
cts_gatesB,2026-12-20 14:20,8,clock tree trial with SLVT buffers and gates,,,,,,,,,route3_clock_tree.rst
cts_gatesC,2026-12-20 14:25,8,clock tree trial with -balance_levels,,,,,,,,,route3_clock_tree.rst
cts_gatesD,2026-12-20 14:30,8,clock tree trial with SRAMs fed a level up,,,,,,,,,route3_clock_tree.rst
cts_balE,2026-12-20 14:35,8,clock tree trial with a leaf window and the SRAM buffer at its feed,,,,,,,,,route3_clock_tree.rst
cts_balH,2026-12-20 14:40,8,clock tree trial with feeds within 60 um,,,,,,,,,route3_clock_tree.rst
cts_balI,2026-12-20 14:45,8,clock tree trial with the SRAM buffer at its pins,,,,,,,,,route3_clock_tree.rst
cts_balJ,2026-12-20 14:50,8,clock tree trial with feeds from any tree net,,,,,,,,,route3_clock_tree.rst
synth_names1,2026-12-20 14:05,8,synthesis with the register arrays mapped to flops,,,,,,,,61968,route3_closure.rst
rtl_names1,2026-12-20 14:40,8,sign-off rtl check on the placed database: 704 registers differ after state machine recoding,,,,,,,,,route3_closure.rst
grt_hooktest,2026-12-20 15:10,8,global routing of route2's tree with the new layer adjustments and repair hook (stopped during repair),,,,0,,,,,route3_closure.rst
route3_cts1,2026-12-20 15:45,8,clock tree and repair with the builder's delay chains kept (setup -62 ps after hold repair),-62.0,-6653,10.8,,,,,69932,route3_closure.rst
cts_trunkK,2026-12-20 16:20,8,clock tree trial on route3's placement with a trunk buffer,,,,,,,,,route3_clock_tree.rst
cts_trunkL,2026-12-20 16:20,8,clock tree trial with clusters of 20 within 40 um,,,,,,,,,route3_clock_tree.rst
cts_centerM,2026-12-20 16:25,8,clock tree trial with the gates beside the root,,,,,,,,,route3_clock_tree.rst
route3_place,2026-12-20 15:32,8,detailed placement with repair (new synthesis names),5.71,0,-16.58,,,32277,53.0,64342,route3_closure.rst
route3_cts,2026-12-20 16:25,8,clock tree with balancing on the timer's arrivals and repair,-1.99,-2.23,10.79,,,32277,,69945,route3_closure.rst
route3_grt,2026-12-20 16:50,8,global routing with the project's repair,0.12,0,5.66,0,,32277,56.0,71186,route3_closure.rst
route3,2026-12-20 18:30,8,routed to the router's last round (3 violations) and streamed; full sign-off,-44.6,-1812,-15.9,0,3,32277,56.0,71186,route3_closure.rst
route3_eco,2026-12-20 18:57,8,ECO stage: extraction in the routing session rewrote the wires; router at 1.17 million violations and 31.7 GB when killed,-44.6,-1812,-15.9,,,,,,route3_eco.rst
views_route3,2026-12-20 20:10,8,hand-off views from route3 and their check against the routed design (33 of 33),,,,,,,,,route3_closure.rst
route3_eco2,2026-12-20 21:22,8,ECO stage: Tcl error in the clock step (escaped net names),-44.6,-1812,-15.9,,,,,,route3_eco.rst
route3_eco3,2026-12-20 21:40,8,ECO stage: router stopped on DRT-1231 (u_line_buffer/fill_data[254]/SE),-44.6,-1812,-15.9,,,,,,route3_eco.rst
route3_eco4,2026-12-20 22:13,8,ECO stage: pin_access unrouting and a retry in the same session; stale markers; stopped,-44.6,-1812,-15.9,,5588,,,,route3_eco.rst
route3_eco5,2026-12-20 23:15,8,ECO stage routed; HB1xp67 slew buffers; worse than route3 on its own extraction,-564.7,-118868,-55.3,,3,32277,,,route3_eco.rst
route3_eco6,2026-12-21 00:12,8,ECO stage routed; BUFx2 slew buffers; worse than route3,-385.1,-97753,-49.4,,5,32277,,,route3_eco.rst
route3_eco7,2026-12-21 00:22,8,ECO stage: placement estimate under the SPEF refused (EST-0104),-44.6,-1812,-15.9,,,,,,route3_eco.rst
route3_eco8,2026-12-21 00:52,8,ECO stage stopped in hold repair (global routing of moved clock nets),-44.6,-1812,-15.9,,,,,,route3_eco.rst
route3_eco9,2026-12-21 01:00,8,ECO stage stopped in hold repair (wire model set again),-44.6,-1812,-15.9,,,,,,route3_eco.rst
route3_eco10,2026-12-21 01:50,8,ECO stage routed without slew repair; worse than route3 (moved clock leaves and rerouted long nets),-239.9,-36803,-55.3,,3,32277,,,route3_eco.rst
release_1.0,2026-12-21 02:47,8,make signoff --release at the release commit: SIGNOFF FAIL under the release bars (routing; slack; clocks; electrical); figures equal to route3,-44.6,-1812,-15.9,0,3,32277,56.0,71186,release_1.0.rst
release_try1,2026-12-21 01:55,8,make signoff --release stopped: SIGNOFF_FLAGS on the command line changed the floorplan's key and the flow started again,,,,,,,,,release_1.0.rst
release_try2,2026-12-21 02:16,8,make signoff --release stopped in the tree stage: REPORT_DATABASE and GATE_NETLIST changed the floorplan's key; floorplan and placement came out byte-identical to route3,,,,,,,,,release_1.0.rst
views_release,2026-12-21 03:05,8,hand-off views from route3 and the release run's SPEF with make views views-check defaults (33 of 33),,,,,,,,,release_1.0.rst
tree_t1,2026-12-21,8,clock tree trial on route3's placement: two quadrant buffers outside the core (coordinate error); not counted,,,,,,,,,route4_clock_tree.rst
tree_t2,2026-12-21,8,clock tree trial on route3's placement: H-tree to 16 taps with parts of up to 144 and ICGx4 clones (skew 90.9 ps),,,,,,,,,route4_clock_tree.rst
tree_tA,2026-12-21,8,clock tree trial: parts of 96 cut by place and two buffers for the first H (skew 91.0 ps),,,,,,,,,route4_clock_tree.rst
tree_tB,2026-12-21,8,clock tree trial: tA with ICGx8DC clones and BUFx8 free parts (skew 97.1 ps),,,,,,,,,route4_clock_tree.rst
tree_tC,2026-12-21,8,clock tree trial: tA with parts of 72 and BUFx12 leaves (skew 85.0 ps),,,,,,,,,route4_clock_tree.rst
tree_tD,2026-12-21,8,clock tree trial on route4's placement: parts within 60 um and leaves within 30 um (skew 55.5 ps; chosen),,,,,,,,,route4_clock_tree.rst
tree_tE,2026-12-21,8,clock tree trial: tD with leaves of 20 within 24 um (skew 60.3 ps),,,,,,,,,route4_clock_tree.rst
tree_tF,2026-12-21,8,clock tree trial: tD with parts of 72 within 50 um and ICGx5 clones (skew 55.2 ps),,,,,,,,,route4_clock_tree.rst
tree_tG,2026-12-21,8,clock tree trial: tD with four rounds of sizing towards the mean arrival (skew 56.0 ps),,,,,,,,,route4_clock_tree.rst
tree_tH,2026-12-21,8,clock tree trial: tF's parts with tG's sizing rounds (skew 54.9 ps),,,,,,,,,route4_clock_tree.rst
tree_tJ,2026-12-21,8,clock tree trial: part cells then leaves sized against the mean arrival; leaves widened to 223.7-297.5 ps; dropped,,,,,,,,,route4_clock_tree.rst
tree_tK,2026-12-21,8,clock tree trial: tJ with three rounds each; dropped,,,,,,,,,route4_clock_tree.rst
tree_tL,2026-12-21,8,clock tree trial: tD with cells sized by load at build (skew 64.9 ps),,,,,,,,,route4_clock_tree.rst
tree_tM,2026-12-21,8,clock tree trial: tL with ICGx1 and BUFx2 at the light end (skew 62.9 ps),,,,,,,,,route4_clock_tree.rst
route4_place,2026-12-21 10:13,8,detailed placement with repair (floorplan with the bank gap and M3 guards),1.10,0,-16.74,,,32277,53.0,68815,route4.rst
route4_cts,2026-12-21 10:29,8,project's clk tree (H-tree to 16 taps and gate clones) and repair with 20 ps setup margin,20.77,0,10.50,,,32277,53.2,69424,route4.rst
route4_grt,2026-12-21 11:05,8,global routing with slew and capacitance margins and repair with 40 ps setup margin,40.03,0,10.93,0,,32277,53.9,71448,route4.rst
route4_try1,2026-12-21 12:37,8,detailed routing stopped in round 12 at 72 Rect Only markers on the clock trunk nets (twice-width rule); none cleared in five rounds,,,,0,72,32277,,,route4.rst
route4,2026-12-21 14:58,8,routed with no marker after eight rounds and streamed; full sign-off of the flow's layout (SIGNOFF FAIL: stale pending rows and route3's record; setup and hold open),-3.3,-6.0,-15.2,0,0,32277,54.2,68045,route4.rst
route4_eco,2026-12-21 14:35,8,ECO stage: 4 same-footprint swaps on the routed SPEF; setup -3.31 to +6.47 ps; hold and slew unchanged; no routing,6.47,0,-15.25,0,,32277,54.2,68045,route4.rst
route4_skew_trial,2026-12-21 14:55,8,trial on a copy of route4's routed database: 16 clock tree cells swapped SLVT to LVT; clk skew 90.5 to 77.3 ps at 296.0 ps; hold 0.02 ps worse; not in the flow,-3.34,-6.04,-15.27,,,,,,route4.rst
route4_eco_signoff,2026-12-21 15:15,8,full sign-off of the ECO layout with --record (SIGNOFF FAIL on pending rows of route3 that are now met; hold open),6.467,0,-15.247,0,0,32277,54.2,68045,route4.rst
route4_eco2_try1,2026-12-21 17:02,8,ECO stage routing attempt 1 (22 clock swaps; 3 setup swaps; 107 hold cells): stopped in round 1 on DRT-1231 at an untouched SE pin,,,,,,32277,,,route4_eco2.rst
route4_eco2_try2,2026-12-21 17:37,8,ECO stage routing attempt 2: stopped in round 3 (8 violations) on DRT-1231 at an untouched SI pin,,,,,,32277,,,route4_eco2.rst
route4_eco2,2026-12-21 18:30,8,ECO stage: 22 clock cell swaps (clk skew 90.5 to 68.9 ps); 3 setup swaps; 107 hold cells routed in attempt 3 with 0 violations,10.72,0,4.96,0,0,32277,54.3,68152,route4_eco2.rst
route4_eco2_signoff,2026-12-21 19:10,8,full sign-off of the second ECO layout with --record and an empty pending list: SIGNOFF PASS (28 passed); clock report; layout report; scan shift and four-state pass,10.722,0,4.96,0,0,32277,54.26,68152,route4_eco2.rst
route4_eco2_views,2026-12-21 19:05,8,views and views-check from the record run's parasitics: 33 of 33 items,,,,,,,,,route4_eco2.rst
release_1.1,2026-12-21 20:00,8,make signoff SIGNOFF_FLAGS=--release in a fresh clone of deb76c0 (every stage up to date by key): SIGNOFF PASS with 29 checks; record 19 of 19; project scripts 5 of 5,10.722,0,4.96,0,0,32277,54.26,68152,release_1.1.rst
release_1.1_views,2026-12-21 20:16,8,make views views-check from the release run's parasitics: 33 of 33 items,,,,,,,,,release_1.1.rst
ci_92c3cfe,2026-12-21 20:20,8,.ci/run in a clean clone with an empty HOME beside make views-check: 6 of 6 steps in 18.3 minutes (global placement step 530 s),,,,,,,,,release_1.1.rst
ci_81dda0b,2026-12-21 20:51,8,.ci/run in a clean clone with an empty HOME on an otherwise idle machine: 6 of 6 steps in 25.9 minutes (global placement step 833 s),,,,,,,,,release_1.1.rst
route4_eco2_mend_check,2026-12-21 21:10,8,scratch copy of the flow's routed layout: ECO extraction and swap sessions with the shared sink latency proc; swap reports byte for byte route4_eco2's; hold repair and routing not rerun,10.64,0,-13.05,,,32277,,,route4_eco2.rst
ci_85e2803,2026-12-21 21:34,8,.ci/run in a clean clone with an empty HOME on an otherwise idle machine: 6 of 6 steps in 21.3 minutes,,,,,,,,,release_1.1.rst
leakage_baseline,2026-12-21 23:55,8,release 1.1 layout (route4_eco2) measured: make leakage-report 1139.9 uW at SS and 131.7 uW at TT; signoff run --only power 48.77 mW with 0.878 mW leakage,10.72,0,4.96,,0,32277,54.3,68152,leakage_baseline.rst
route4_eco3_trial,2026-12-21 23:30,8,ECO swap session on a copy of release 1.1's flow layout with the recovery at the ECO's 5 ps margin: 60162 cells to RVT and 34 slew violations left (the limit check read no violator),5.06,0,2.44,,,32277,,68045,route4_eco3.rst
route4_eco3,2026-12-22 00:34,8,ECO stage on release 1.1's flow layout (scripts 3f860db): skew trim; 59699 cells to RVT; 3 setup swaps; no violation left so no buffer and no routing; make eco 30 min,10.06,0,2.44,,,32277,54.2,68045,route4_eco3.rst
route4_eco3_repeat,2026-12-22 01:10,8,the same ECO stage again from the same routed database (variant base2): DEF; netlist; SDC and swap reports equal; SPEF and GDS equal but for their dates,10.06,0,2.44,,,32277,54.2,68045,route4_eco3.rst
route4_eco3_signoff,2026-12-22 01:35,8,make signoff SIGNOFF_FLAGS=--record on route4_eco3: SIGNOFF PASS with 28 checks; leakage report 472.1 uW at SS and 59.7 uW at TT; power 48.06 mW,10.062,0,2.439,,0,32277,54.2,68045,route4_eco3.rst
report_bad_leakage,2026-12-22 00:20,8,make report-bad on a copy of release 1.1's layout: every case failed its item; the four new leakage cases too,,,,,,,,,leakage_baseline.rst
eco_route_cuts,2026-12-22 00:50,8,release 1.1's pre-route ECO database rebuilt with the scripts of 9ec34a5: the router stopped with DRT-1231 in round 0; with the wire pieces joined it passed 50% of round 0 and was stopped for memory,,,,,,,,,eco_route_cuts.rst
ci_fe45ee9,2026-12-22 01:53,8,.ci/run in a clean clone with an empty HOME beside the views and the rebuild: 6 of 6 steps in 25 minutes,,,,,,,,,release_1.2.rst
rel12_rvt_everywhere,2026-12-21 23:44,8,clean clone of 665bf57 (RVT loaded and barred in every stage) from an empty build: Yosys netlist differed from release 1.1's in 67087 lines and every later stage moved; stopped in detailed routing,,,,,,,,,release_1.2.rst
rel12_rebuild,2026-12-22 03:08,8,clean clone of 3f860db from an empty build: synthesis; floorplan; placement; clock tree; global and detailed routing and final reports equal to release 1.1's (detailed routing 68 min on 14 threads),,,,,,,,,release_1.2.rst
report_bad_eco3,2026-12-22 02:40,8,make report-bad on route4_eco3: the SLVT case did not break the mostly RVT layout (1 case failed); with RVT cells swapped too every case failed its item,,,,,,,,,route4_eco3.rst
rel12_release_eco,2026-12-22 03:31,8,release run in the clean clone at 7049e45: every flow stage up to date; ECO stage in 22 min wrote route4_eco3's layout again (DEF; netlist; SDC equal; SPEF and GDS but dates); signoff run --release started,10.06,0,2.44,,,32277,54.2,68045,release_1.2.rst
route4_eco3_scripts_ae27102,2026-12-22 04:02,8,the ECO stage with the scripts of ae27102 (shared report procs) from the same routed database (variant base2): DEF; netlist; SDC and swap reports equal to route4_eco3's; sign-off not rerun,10.06,0,2.44,,,32277,54.2,68045,route4_eco3.rst
rel12_release_signoff_stopped,2026-12-22 03:40,8,signoff run --release in the clean clone at 7049e45 stopped ten minutes in to free the machine; to be rerun,,,,,,,,,release_1.2.rst
ci_ae27102,2026-12-22 04:04,8,.ci/run in a clean clone with an empty HOME (check_layout.tcl reading through report_lib.tcl): 6 of 6 steps in 23 minutes,,,,,,,,,release_1.2.rst
rel12_release_signoff,2026-12-22 05:42,8,release run in a clean clone of 3005e8d: flow stages up to date; ECO stage reran in 21 min and wrote route4_eco3's layout (DEF; netlist; SDC equal; SPEF and GDS but dates); signoff run --release SIGNOFF PASS 29 checks with record 19 of 19; scripts 6 of 6,10.06,0,2.44,,0,32277,54.2,68045,release_1.2.rst
rel12_views,2026-12-22 05:59,8,make views views-check on the release run at 3005e8d: 33 of 33 in 18 min; port timing within 2.25 ps at SS and 1.82 ps at FF; the Liberty views had no leakage and the cells' area,,,,,,,,,release_1.2.rst
rel12_views_leakage,2026-12-22 06:12,8,make views views-check views-bad in a clean clone of f395bc8 on the release layout: 38 of 38 with the Liberty views' leakage (1245.47 uW at SS; 810.68 uW at FF) and area; every broken case failed its item,,,,,,,,,release_1.2.rst
rel12_release_commit_signoff,2026-12-22 07:06,8,make signoff --release in a clean clone of the release commit 98b7fe3: every stage up to date; SIGNOFF PASS 29 checks with record 19 of 19; scripts 6 of 6 in 48 min,10.06,0,2.44,,0,32277,54.2,68045,release_1.2.rst
ci_98b7fe3,2026-12-22 06:40,8,.ci/run in a clean clone of the release commit with an empty HOME beside its sign-off: 6 of 6 steps in 26 minutes,,,,,,,,,release_1.2.rst
views_65ea45f,2026-12-22 07:30,2,make views views-check views-bad in a clean clone of 65ea45f on the release layout: 38 of 38 in 23.5 min with the figures of f395bc8; every broken case failed its item,,,,,,,,,release_1.2.rst
ci_65ea45f,2026-12-22 07:35,8,.ci/run in a clean clone of 65ea45f with an empty HOME: 6 of 6 steps in 24.2 minutes,,,,,,,,,release_1.2.rst
rel12_empty_build,2026-12-22 11:37,8,make signoff --release in a clean clone of 65ea45f on an empty build/ on another machine: every stage rebuilt in one run of 94 min; same figures and pictures as route4_eco3; lock not applicable (no locked files beside the clone),10.06,0,2.44,,0,32277,54.2,68045,release_1.2.rst
rel12_empty_build_lock,2026-12-22 14:42,8,the same clone with the locked files beside it: every stage up to date; SIGNOFF PASS 29 checks with record 19 of 19; scripts 6 of 6 in 29 min,10.06,0,2.44,,0,32277,54.2,68045,release_1.2.rst
ci_65ea45f_b,2026-12-22 10:15,8,.ci/run in a clean clone of 65ea45f with an empty HOME on the other machine: 6 of 6 steps in 11.0 minutes,,,,,,,,,release_1.2.rst
views_empty_build,2026-12-22 15:33,2,make views views-check views-bad on the one-run rebuild at 65ea45f: 38 of 38 in 12.5 min; every broken case failed its item,,,,,,,,,release_1.2.rst
ci_f51ec44,2026-12-22 15:39,8,.ci/run in a clean clone of f51ec44 with an empty HOME: 6 of 6 steps in 12.5 minutes,,,,,,,,,release_1.2.rst
tree_t1,2026-12-22 18:58,8,clock tree trial at placement: every level LVT without sizing; insertion 328.3 ps and skew 68.3 ps at SS,,,,,,,,,route5_clock_tree.rst
tree_t2,2026-12-22 18:58,8,clock tree trial at placement: root and H levels SLVT and the rest LVT without sizing; 307.6 and 68.3 ps,,,,,,,,,route5_clock_tree.rst
tree_t3,2026-12-22 19:01,8,clock tree trial at placement: t2 with each level sized to its target; 306.5 and 58.7 ps,,,,,,,,,route5_clock_tree.rst
tree_t9,2026-12-22 19:36,8,clock tree trial at placement: t3 with 40 parts moved between taps; 316.8 and 59.2 ps,,,,,,,,,route5_clock_tree.rst
tree_t10,2026-12-22 19:36,8,clock tree trial at placement: t9 with SLVT taps; 309.4 and 59.6 ps,,,,,,,,,route5_clock_tree.rst
tree_t12,2026-12-22 20:18,8,clock tree trial at placement: t9 with DC gate sizes and a delay buffer in front of 140 early parts; 318.3 and 58.4 ps,,,,,,,,,route5_clock_tree.rst
tree_t13,2026-12-22 20:58,8,clock tree trial at placement: t3 with SLVT taps (the release's tree; equal to an earlier run t5); 298.0 and 54.0 ps,,,,,,,,,route5_clock_tree.rst
cts5_moves,2026-12-22 19:48,8,tree step and global routing with t9's tree at a 55 ps slew limit: clk 316.1 and 56.3 ps at placement; 371.1 and 105.9 ps at global routing,,,,,,,,,route5_clock_tree.rst
cts5_delay,2026-12-22 20:23,8,tree step with t12's tree: clk 323.2 and 62.6 ps at placement; stopped in global routing,,,,,,,,,route5_clock_tree.rst
route5_lvt,2026-12-22 20:45,8,rebuild of 14d300d whose tree step read a working copy with LVT below the taps (t2's tree with SLVT taps and no sizing); routed and final reports; clk 287.2 and 75.2 ps routed; stopped in the ECO stage,5.33,0,,0,0,32277,,,route5_clock_tree.rst
ci_9edcd2e,2026-12-22 22:06,8,.ci/run in a clean clone of 9edcd2e with an empty HOME at nice 10 beside the release run: 6 of 6 steps in 22 minutes,,,,,,,,,release_1.3.rst
rel13,2026-12-23 01:05,8,make signoff --release in a clean clone of 5274854 on an empty build/: flow layout routed with 0 violations; clk 287.7 and 65.3 ps at SS (FF 205.0 and 50.4) on the flow layout and 287.5 and 65.0 on the ECO layout; taps spread 28.5 ps; ECO: 60067 cells to RVT and a route of 6 joined pieces to 0 violations; SIGNOFF FAIL with 28 passed and electrical failed on 9 slew pins; power 47.696 mW; leakage 295.2 uW at SS,5.60,0,8.64,,0,32277,54.3,68238,release_1.3.rst
ecot,2026-12-23 04:16,8,ECO stage of 4376d0c on a copy of rel13's routed layout: 3 nets over the slew limit split by one BUFx4 each; ECO route joined 6 pieces and routed to 0 violations in 4 rounds (24.7 min); signoff --only electrical slack clocks power routing drc lvs placement: all pass but the stale slew pending row; no pin over the slew limit (worst 319.5 ps); power 47.694 mW,8.22,0,8.64,,0,32277,,68241,eco_slew_split.rst
ci_b3cb3da,2026-12-23 05:51,8,.ci/run in a clean clone of b3cb3da with an empty HOME at nice 10 beside the release run's ECO stage: 6 of 6 steps in 27.4 minutes,,,,,,,,,release_1.3.rst
rel13b,2026-12-23 06:50,8,release 1.3: make signoff --release on an empty build/ (flow in a clean clone of 4376d0c; sign-off and scripts in a clean clone of b3cb3da on the same build/); flow layout equal to rel13's; ECO split 3 nets and routed to 0 violations; SIGNOFF PASS with 29 passed; clk 287.5 and 65.0 ps at SS (FF 204.9 and 50.3); taps spread 28.5 ps (clock report FAIL on that item alone); power 47.694 mW; clock power 3.270 mW; leakage 295.2 uW at SS and 28.8 uW at TT,8.22,0,8.64,,0,32277,54.3,68241,release_1.3.rst
rel13b_stop,2026-12-23 02:55,8,first start of the release run from a clean clone of 1392204 on an empty build/: stopped in global placement once run ecot found the split stopping with STA-0116 (fixed in 4376d0c),,,,,,,,,release_1.3.rst
ci_5556c3d,2026-12-23 07:35,8,.ci/run in a clean clone of the release commit 5556c3d with an empty HOME beside the record run: 6 of 6 steps in 24.8 minutes,,,,,,,,,release_1.3.rst
record13,2026-12-23 07:52,8,signoff run --record on rel13b's ECO layout: SIGNOFF PASS with 28 passed (record not applicable while recording); runs/signoff.csv renewed with release 1.3's figures,8.22,0,8.64,,0,32277,54.3,68241,release_1.3.rst
misses,2026-12-23 18:50,8,make bench-misses on rtl/ (test=misses on a patched copy of the bench): 0.626 to 0.523 half-warps a cycle at constant L1 latencies of 1 to 60 cycles (floor 0.5 met); 0.405 at 100; 0.315 at 150; 0.504 at 1 to 60 and 0.395 at 40 to 150 in any order; warp word loads 4 half-warps in 4 cycles; 18025 half-warps in 39468 cycles,,,,,,,,,miss_rate.rst
misses_bad,2026-12-23 18:51,8,make bench-misses on two broken RTL copies: lane map FIFO of 16 entries failed the floor at 20 to 60 cycles (0.471 to 0.255); iss_ready low after every high cycle failed every warp word load (7 cycles for 4 half-warps) and ran 0.439 at 150 cycles,,,,,,,,,miss_rate.rst
ci_46db5be,2026-12-23 19:06,8,.ci/run in a clean clone of 46db5be with an empty HOME on an otherwise idle machine: 7 of 7 steps (bench-misses included) in 11.2 minutes,,,,,,,,,miss_rate.rst
