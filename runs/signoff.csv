name,figure,value
dcr_engine,bench_cycles,17154
dcr_engine,bench_latency_cycles,11
dcr_engine,bench_records_per_kcycle,1000
dcr_engine,bench_steady_end_ns,12911
dcr_engine,bench_steady_start_ns,1246
dcr_engine,cell_area_um2,10425.8
dcr_engine,core_area_um2,62932.1
dcr_engine,die_area_um2,65254.4
dcr_engine,excepted_endpoints,0
dcr_engine,exceptions,2
dcr_engine,hold_slack_ns,0.005102
dcr_engine,period_ns,1.111
dcr_engine,power_mw,144.829
dcr_engine,setup_slack_ns,0.009772
dcr_engine,synth_cells,63211
dcr_engine,timed_endpoints,53028
dcr_engine,wire_length_um,871985
