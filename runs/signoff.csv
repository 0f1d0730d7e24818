name,figure,value
rxpcs,bench_latency_cycles,44
rxpcs,bench_payload_blocks_per_cycle,2.9586
rxpcs,cell_area_um2,10598.2
rxpcs,core_area_um2,74928.4
rxpcs,die_area_um2,75582.7
rxpcs,excepted_endpoints,474
rxpcs,exceptions,16
rxpcs,hold_slack_ns,0.008878
rxpcs,max_delays_ns,1
rxpcs,period_ns,1
rxpcs,power_mw,107.597
rxpcs,setup_slack_ns,0.007961
rxpcs,synth_cells,68250
rxpcs,timed_endpoints,42006
rxpcs,wire_length_um,695619
rxpcs_lane,bench_latency_cycles,44
rxpcs_lane,bench_payload_blocks_per_cycle,2.9586
rxpcs_lane,cell_area_um2,2411.74
rxpcs_lane,core_area_um2,3809.75
rxpcs_lane,die_area_um2,3959.79
rxpcs_lane,excepted_endpoints,1172
rxpcs_lane,exceptions,22
rxpcs_lane,hold_slack_ns,0.007632
rxpcs_lane,max_delays_ns,3.482
rxpcs_lane,period_ns,1
rxpcs_lane,power_mw,3.3705
rxpcs_lane,setup_slack_ns,0.18929
rxpcs_lane,synth_cells,15564
rxpcs_lane,timed_endpoints,11320
rxpcs_lane,wire_length_um,70130.9
