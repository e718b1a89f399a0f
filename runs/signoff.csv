name,figure,value
rsse-a,bench_startup_label_errors,4
rsse-a,bench_symbols_per_kcycle,2000
rsse-a,bench_symbols_per_kcycle_after_stall,2000
rsse-a,cell_area_um2,3.58994e+06
rsse-a,core_area_um2,7.76127e+06
rsse-a,die_area_um2,7.85886e+06
rsse-a,excepted_endpoints,3557
rsse-a,exceptions,21
rsse-a,hold_slack_ns,0.091422
rsse-a,max_delays_ns,98
rsse-a,period_ns,8
rsse-a,power_mw,285.313
rsse-a,setup_slack_ns,0.116743
rsse-a,synth_cells,241686
rsse-a,timed_endpoints,79364
rsse-a,wire_length_um,1.11992e+07
