name,figure,value
mrf_engine,bench_candidate_interval_cycles,2
mrf_engine,bench_latency_max_cycles,29
mrf_engine,bench_latency_min_cycles,29
mrf_engine,bench_traffic_start_ns,2224.61
mrf_engine,cell_area_um2,12824.9
mrf_engine,core_area_um2,29719.9
mrf_engine,die_area_um2,30485
mrf_engine,excepted_endpoints,0
mrf_engine,exceptions,1
mrf_engine,hold_slack_ns,0.002816
mrf_engine,latency_spread_cycles,0
mrf_engine,period_ns,0.891
mrf_engine,power_mw,61.4201
mrf_engine,setup_slack_ns,0.01914
mrf_engine,synth_cells,74170
mrf_engine,timed_endpoints,74926
mrf_engine,wire_length_um,630086
