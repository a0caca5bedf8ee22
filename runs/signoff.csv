name,figure,value
kv_array,bench_full_rate_from_ns,1942.5
kv_array,bench_full_rate_pct,97.43
kv_array,bench_full_rate_to_ns,3422.5
kv_array,bench_hit_rate_pct,90
kv_array,bench_throughput_pct,97.16
kv_array,cell_area_um2,28154.8
kv_array,core_area_um2,248158
kv_array,die_area_um2,248158
kv_array,hold_slack_ns,0.001604
kv_array,period_ns,0.7407
kv_array,power_mw,587.318
kv_array,setup_slack_ns,-0.063337
kv_array,synth_cells,65756
kv_array,wire_length_um,3.34967e+06
kv_engine,bench_full_rate_from_ns,1942.5
kv_engine,bench_full_rate_pct,97.43
kv_engine,bench_full_rate_to_ns,3422.5
kv_engine,bench_hit_rate_pct,90
kv_engine,bench_throughput_pct,97.16
kv_engine,cell_area_um2,9132.49
kv_engine,core_area_um2,18177.6
kv_engine,die_area_um2,18801.3
kv_engine,excepted_endpoints,0
kv_engine,exceptions,6
kv_engine,hold_slack_ns,0.00941
kv_engine,period_ns,0.7407
kv_engine,power_mw,56.3162
kv_engine,setup_slack_ns,0.035319
kv_engine,synth_cells,37025
kv_engine,timed_endpoints,92073
kv_engine,wire_length_um,341962
