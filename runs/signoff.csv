name,figure,value
einj_lane,bench_burst_rate_pct,50
einj_lane,bench_lane_latency_cycles,4
einj_lane,bench_word_rate_pct,100
einj_lane,cell_area_um2,3534.28
einj_lane,core_area_um2,5774.15
einj_lane,die_area_um2,6256.57
einj_lane,excepted_endpoints,898
einj_lane,exceptions,40
einj_lane,hold_slack_ns,0.009353
einj_lane,max_delays_ns,1.3
einj_lane,period_ns,0.941
einj_lane,power_mw,10.9892
einj_lane,setup_slack_ns,0.007382
einj_lane,synth_cells,22065
einj_lane,timed_endpoints,18622
einj_lane,wire_length_um,118454
einj_top,bench_burst_rate_pct,50
einj_top,bench_lane_latency_cycles,4
einj_top,bench_word_rate_pct,100
einj_top,cell_area_um2,9484.84
einj_top,core_area_um2,50549
einj_top,die_area_um2,52521.6
einj_top,excepted_endpoints,396
einj_top,exceptions,22
einj_top,hold_slack_ns,0.00575
einj_top,max_delays_ns,0.8
einj_top,period_ns,0.941
einj_top,power_mw,57.6463
einj_top,setup_slack_ns,0.00837
einj_top,synth_cells,57253
einj_top,timed_endpoints,50528
einj_top,wire_length_um,472557
