name,figure,value
mrf_engine,bench_candidate_interval_cycles,2
mrf_engine,bench_latency_max_cycles,29
mrf_engine,bench_latency_min_cycles,29
mrf_engine,bench_traffic_start_ns,2224.61
mrf_engine,cell_area_um2,12926.5
mrf_engine,core_area_um2,29719.9
mrf_engine,die_area_um2,30485
mrf_engine,excepted_endpoints,0
mrf_engine,exceptions,1
mrf_engine,hold_slack_ns,0.002198
mrf_engine,latency_spread_cycles,0
mrf_engine,period_ns,0.891
mrf_engine,power_mw,59.9942
mrf_engine,setup_slack_ns,0.022148
mrf_engine,synth_cells,73537
mrf_engine,timed_endpoints,72905
mrf_engine,wire_length_um,622553
