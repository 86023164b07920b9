name,figure,value
ffe_tile,bench_cycles,3321
ffe_tile,bench_latency_cycles,8
ffe_tile,bench_symbols_per_cycle,48
ffe_tile,bench_update_interval_cycles,12
ffe_tile,cell_area_um2,2641.46
ffe_tile,core_area_um2,5005.26
ffe_tile,die_area_um2,5318.08
ffe_tile,excepted_endpoints,0
ffe_tile,exceptions,2
ffe_tile,hold_slack_ns,0.007641
ffe_tile,period_ns,0.889
ffe_tile,power_mw,12.361
ffe_tile,setup_slack_ns,0.024318
ffe_tile,synth_cells,21191
ffe_tile,timed_endpoints,5152
ffe_tile,wire_length_um,145046
