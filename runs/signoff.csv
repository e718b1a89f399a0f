name,figure,value
rsse-a,bench_limit_2khz_label_errors,96
rsse-a,bench_phase_step_label_errors,2
rsse-a,bench_signal_loss_label_errors,1
rsse-a,bench_startup_label_errors,4
rsse-a,bench_symbols_per_kcycle,2000
rsse-a,bench_symbols_per_kcycle_after_stall,2000
rsse-a,bench_turns_label_errors,2
rsse-a,cell_area_um2,3.64347e+06
rsse-a,core_area_um2,7.76127e+06
rsse-a,die_area_um2,7.85886e+06
rsse-a,excepted_endpoints,3645
rsse-a,exceptions,21
rsse-a,hold_slack_ns,0.107118
rsse-a,max_delays_ns,98
rsse-a,period_ns,8
rsse-a,power_mw,236.139
rsse-a,setup_slack_ns,0.062146
rsse-a,synth_cells,246056
rsse-a,timed_endpoints,81186
rsse-a,wire_length_um,1.12158e+07
rsse-b,bench_frequency_label_errors,3
rsse-b,bench_limit_2khz_label_errors,96
rsse-b,bench_noise_pass_b_label_errors,0
rsse-b,bench_phase_step_b_label_errors,90
rsse-b,bench_phase_step_label_errors,2
rsse-b,bench_signal_loss_b_label_errors,1
rsse-b,bench_startup_b_label_errors,0
rsse-b,bench_startup_label_errors,4
rsse-b,bench_symbols_per_kcycle,2000
rsse-b,bench_symbols_per_kcycle_after_stall,2000
rsse-b,bench_zero_gain_differing_symbols,0
rsse-b,cell_area_um2,4.28281e+06
rsse-b,core_area_um2,7.76127e+06
rsse-b,die_area_um2,7.85886e+06
rsse-b,excepted_endpoints,3709
rsse-b,exceptions,21
rsse-b,hold_slack_ns,0.062251
rsse-b,max_delays_ns,98
rsse-b,period_ns,8
rsse-b,power_mw,246.289
rsse-b,setup_slack_ns,0.285365
rsse-b,synth_cells,283956
rsse-b,timed_endpoints,100566
rsse-b,wire_length_um,1.1822e+07
