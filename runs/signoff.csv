name,figure,value
demod,bench_bist_cycles,23627
demod,bench_clear_cycles,3247
demod,bench_idle_end_ns,52979
demod,bench_idle_memory_clock_cycles,0
demod,bench_idle_start_ns,885
demod,bench_latency_cycles,257
demod,bench_queue_peak,1
demod,bench_workload_end_ns,629122
demod,bench_workload_start_ns,885
demod,cell_area_um2,1.65803e+06
demod,core_area_um2,5.6835e+06
demod,die_area_um2,5.7866e+06
demod,excepted_endpoints,25334
demod,exceptions,12
demod,hold_slack_ns,0.060169
demod,max_delays_ns,8.333
demod,period_ns,8.333
demod,power_mw,14.107
demod,setup_slack_ns,0.177636
demod,synth_cells,82009
demod,timed_endpoints,117494
demod,wire_length_um,6.95545e+06
demod_compact,bench_bist_cycles,23627
demod_compact,bench_clear_cycles,3247
demod_compact,bench_idle_end_ns,52979
demod_compact,bench_idle_memory_clock_cycles,0
demod_compact,bench_idle_start_ns,885
demod_compact,bench_latency_cycles,257
demod_compact,bench_queue_peak,1
demod_compact,bench_workload_end_ns,629122
demod_compact,bench_workload_start_ns,885
demod_compact,cell_area_um2,1.65173e+06
demod_compact,core_area_um2,4.53673e+06
demod_compact,die_area_um2,4.62894e+06
demod_compact,die_aspect,1.40026
demod_compact,excepted_endpoints,25336
demod_compact,exceptions,12
demod_compact,hold_slack_ns,0.027145
demod_compact,max_delays_ns,8.333
demod_compact,period_ns,8.333
demod_compact,power_mw,14.1069
demod_compact,setup_slack_ns,0.090139
demod_compact,synth_cells,82065
demod_compact,timed_endpoints,117503
demod_compact,wire_length_um,7.25242e+06
demod_eco,bench_bist_cycles,23627
demod_eco,bench_clear_cycles,3247
demod_eco,bench_idle_end_ns,52979
demod_eco,bench_idle_memory_clock_cycles,0
demod_eco,bench_idle_start_ns,885
demod_eco,bench_latency_cycles,257
demod_eco,bench_queue_peak,1
demod_eco,bench_workload_end_ns,629122
demod_eco,bench_workload_start_ns,885
demod_eco,cell_area_um2,1.63984e+06
demod_eco,core_area_um2,5.6835e+06
demod_eco,die_area_um2,5.7866e+06
demod_eco,excepted_endpoints,25336
demod_eco,exceptions,12
demod_eco,hold_slack_ns,0.017595
demod_eco,max_delays_ns,8.333
demod_eco,period_ns,8.333
demod_eco,power_mw,13.8619
demod_eco,setup_slack_ns,0.34219
demod_eco,synth_cells,82065
demod_eco,timed_endpoints,117503
demod_eco,wire_length_um,6.9391e+06
