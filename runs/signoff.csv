name,figure,value
pnce,bench_idle_end_ns,74927
pnce,bench_idle_start_ns,72151
pnce,bench_latency_cycles,223
pnce,bench_load_end_ns,66609
pnce,bench_load_start_ns,3636
pnce,bench_symbol_cycles,7223
pnce,cell_area_um2,14628.4
pnce,core_area_um2,60361.2
pnce,die_area_um2,62561
pnce,excepted_endpoints,1860
pnce,exceptions,12
pnce,hold_slack_ns,0.002233
pnce,max_delays_ns,10.678
pnce,period_ns,0.678
pnce,power_mw,72.1531
pnce,setup_slack_ns,0.004123
pnce,synth_cells,83553
pnce,timed_endpoints,78470
pnce,wire_length_um,868344
pnce_1600,bench_idle_end_ns,69572
pnce_1600,bench_idle_start_ns,67009
pnce_1600,bench_latency_cycles,231
pnce_1600,bench_load_end_ns,61858
pnce_1600,bench_load_start_ns,3492
pnce_1600,bench_symbol_cycles,7252
pnce_1600,cell_area_um2,14875.1
pnce_1600,core_area_um2,60361.2
pnce_1600,die_area_um2,62561
pnce_1600,excepted_endpoints,912
pnce_1600,exceptions,10
pnce_1600,hold_slack_ns,0.00314
pnce_1600,max_delays_ns,10.625
pnce_1600,period_ns,0.625
pnce_1600,power_mw,75.3985
pnce_1600,setup_slack_ns,0.002615
pnce_1600,synth_cells,85120
pnce_1600,timed_endpoints,80142
pnce_1600,wire_length_um,894189
