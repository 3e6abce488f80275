name,figure,value
lsu,bench_alarm_latency_cycles,3
lsu,bench_inv_ack_latency_cycles,4
lsu,bench_load_hit_latency_cycles,4
lsu,bench_load_hits_per_kcycle,2000
lsu,bench_stores_per_kcycle,1000
lsu,cell_area_um2,8118.48
lsu,core_area_um2,38296.3
lsu,die_area_um2,39180.2
lsu,excepted_endpoints,232
lsu,exceptions,8
lsu,hold_slack_ns,0.005056
lsu,max_delays_ns,1.25
lsu,period_ns,1.25
lsu,power_mw,111.188
lsu,setup_slack_ns,0.00834
lsu,synth_cells,54820
lsu,timed_endpoints,27804
lsu,wire_length_um,767325
