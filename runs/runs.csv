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
