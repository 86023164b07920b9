name,figure,value
ffe_tile,bench_cycles,3321
ffe_tile,bench_latency_cycles,8
ffe_tile,bench_symbols_per_cycle,48
ffe_tile,bench_update_interval_cycles,12
ffe_tile,cell_area_um2,2651.13
ffe_tile,core_area_um2,5005.26
ffe_tile,die_area_um2,5318.08
ffe_tile,excepted_endpoints,0
ffe_tile,exceptions,2
ffe_tile,hold_slack_ns,0.010303
ffe_tile,period_ns,0.889
ffe_tile,power_mw,12.1447
ffe_tile,setup_slack_ns,0.039692
ffe_tile,synth_cells,21596
ffe_tile,timed_endpoints,5156
ffe_tile,wire_length_um,142807
ffe_tile_eco,bench_cycles,3321
ffe_tile_eco,bench_latency_cycles,8
ffe_tile_eco,bench_symbols_per_cycle,48
ffe_tile_eco,bench_update_interval_cycles,12
ffe_tile_eco,cell_area_um2,2651.13
ffe_tile_eco,core_area_um2,5005.26
ffe_tile_eco,die_area_um2,5318.08
ffe_tile_eco,excepted_endpoints,0
ffe_tile_eco,exceptions,2
ffe_tile_eco,hold_slack_ns,0.010254
ffe_tile_eco,period_ns,0.889
ffe_tile_eco,power_mw,11.8924
ffe_tile_eco,setup_slack_ns,0.019998
ffe_tile_eco,synth_cells,21596
ffe_tile_eco,timed_endpoints,5156
ffe_tile_eco,wire_length_um,142807
ffe_top,bench_cycles,3321
ffe_top,bench_latency_cycles,8
ffe_top,bench_symbols_per_cycle,48
ffe_top,bench_update_interval_cycles,12
ffe_top,cell_area_um2,3983.47
ffe_top,core_area_um2,73589.6
ffe_top,die_area_um2,74783
ffe_top,excepted_endpoints,4112
ffe_top,exceptions,10
ffe_top,hold_slack_ns,0.004949
ffe_top,multicycles,3
ffe_top,period_ns,0.889
ffe_top,power_mw,145.79
ffe_top,setup_slack_ns,0.006048
ffe_top,synth_cells,17428
ffe_top,timed_endpoints,21951
ffe_top,wire_length_um,769405
ffe_top_eco,bench_cycles,3321
ffe_top_eco,bench_latency_cycles,8
ffe_top_eco,bench_symbols_per_cycle,48
ffe_top_eco,bench_update_interval_cycles,12
ffe_top_eco,cell_area_um2,3983.47
ffe_top_eco,core_area_um2,73589.6
ffe_top_eco,die_area_um2,74783
ffe_top_eco,excepted_endpoints,4112
ffe_top_eco,exceptions,10
ffe_top_eco,hold_slack_ns,0.009479
ffe_top_eco,multicycles,3
ffe_top_eco,period_ns,0.889
ffe_top_eco,power_mw,143.206
ffe_top_eco,setup_slack_ns,0.007006
ffe_top_eco,synth_cells,17428
ffe_top_eco,timed_endpoints,21951
ffe_top_eco,wire_length_um,769405
