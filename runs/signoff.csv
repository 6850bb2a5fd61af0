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
demod,cell_area_um2,1.63984e+06
demod,core_area_um2,5.6835e+06
demod,die_area_um2,5.7866e+06
demod,excepted_endpoints,25336
demod,exceptions,12
demod,hold_slack_ns,0.015954
demod,max_delays_ns,8.333
demod,period_ns,8.333
demod,power_mw,13.8603
demod,setup_slack_ns,0.34219
demod,synth_cells,81756
demod,timed_endpoints,117503
demod,wire_length_um,6.93746e+06
