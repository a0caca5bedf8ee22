name,figure,value
kv_array,bench_full_rate_from_ns,1950.6
kv_array,bench_full_rate_pct,96.41
kv_array,bench_full_rate_to_ns,3430.6
kv_array,bench_hit_rate_pct,90
kv_array,bench_throughput_pct,97.47
kv_array,cell_area_um2,26562.5
kv_array,core_area_um2,248158
kv_array,die_area_um2,248158
kv_array,excepted_endpoints,13379
kv_array,exceptions,19
kv_array,hold_slack_ns,0.00071
kv_array,max_delays_ns,0.7407
kv_array,period_ns,0.7407
kv_array,power_mw,590.637
kv_array,setup_slack_ns,0.011543
kv_array,synth_cells,78581
kv_array,timed_endpoints,264654
kv_array,wire_length_um,3.53447e+06
kv_engine,bench_full_rate_from_ns,1950.6
kv_engine,bench_full_rate_pct,96.41
kv_engine,bench_full_rate_to_ns,3430.6
kv_engine,bench_hit_rate_pct,90
kv_engine,bench_throughput_pct,97.47
kv_engine,cell_area_um2,9066.65
kv_engine,core_area_um2,18177.6
kv_engine,die_area_um2,18801.3
kv_engine,excepted_endpoints,0
kv_engine,exceptions,6
kv_engine,hold_slack_ns,0.00913
kv_engine,period_ns,0.7407
kv_engine,power_mw,55.8693
kv_engine,setup_slack_ns,0.039288
kv_engine,synth_cells,37029
kv_engine,timed_endpoints,91941
kv_engine,wire_length_um,343470
