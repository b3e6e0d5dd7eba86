name,figure,value
pnce,bench_idle_end_ns,74927
pnce,bench_idle_start_ns,72151
pnce,bench_latency_cycles,223
pnce,bench_load_end_ns,66609
pnce,bench_load_start_ns,3636
pnce,bench_symbol_cycles,7223
pnce,cell_area_um2,16163.9
pnce,core_area_um2,60361.2
pnce,die_area_um2,62561
pnce,excepted_endpoints,1862
pnce,exceptions,12
pnce,hold_slack_ns,0.01243
pnce,max_delays_ns,10.678
pnce,period_ns,0.678
pnce,power_mw,87.5985
pnce,setup_slack_ns,0.009485
pnce,synth_cells,95670
pnce,timed_endpoints,76535
pnce,wire_length_um,928672
pnce-eco,bench_idle_end_ns,74927
pnce-eco,bench_idle_start_ns,72151
pnce-eco,bench_latency_cycles,223
pnce-eco,bench_load_end_ns,66609
pnce-eco,bench_load_start_ns,3636
pnce-eco,bench_symbol_cycles,7223
pnce-eco,cell_area_um2,16165.8
pnce-eco,core_area_um2,60361.2
pnce-eco,die_area_um2,62561
pnce-eco,excepted_endpoints,1862
pnce-eco,exceptions,12
pnce-eco,hold_slack_ns,0.01243
pnce-eco,max_delays_ns,10.678
pnce-eco,period_ns,0.678
pnce-eco,power_mw,87.5992
pnce-eco,setup_slack_ns,0.009485
pnce-eco,synth_cells,95538
pnce-eco,timed_endpoints,76535
pnce-eco,wire_length_um,928897
