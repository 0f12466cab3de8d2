name,figure,value
sabah_lsu,bench_hit_latency_cycles,10
sabah_lsu,bench_lanes,8
sabah_lsu,bench_lanes_per_cycle,8
sabah_lsu,cell_area_um2,9324.84
sabah_lsu,core_area_um2,32277
sabah_lsu,die_area_um2,33847.9
sabah_lsu,excepted_endpoints,684
sabah_lsu,exceptions,8
sabah_lsu,hold_slack_ns,0.008643
sabah_lsu,issue_rate_share,1
sabah_lsu,max_delays_ns,1
sabah_lsu,period_ns,1
sabah_lsu,power_mw,47.6941
sabah_lsu,setup_slack_ns,0.008216
sabah_lsu,synth_cells,64300
sabah_lsu,timed_endpoints,46030
sabah_lsu,wire_length_um,695001
