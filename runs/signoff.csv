name,figure,value
kuduro_bmr,bench_cycles,3410
kuduro_bmr,bench_grant_ready_ns,7.006
kuduro_bmr,bench_loop_latency_cycles,10
kuduro_bmr,bench_samples_per_cycle,44
kuduro_bmr,cell_area_um2,19608.1
kuduro_bmr,core_area_um2,42487.1
kuduro_bmr,die_area_um2,43401
kuduro_bmr,excepted_endpoints,468
kuduro_bmr,exceptions,20
kuduro_bmr,hold_slack_ns,0.005411
kuduro_bmr,max_delays_ns,0.884
kuduro_bmr,period_ns,0.884
kuduro_bmr,power_mw,116.137
kuduro_bmr,setup_slack_ns,0.001592
kuduro_bmr,synth_cells,142209
kuduro_bmr,timed_endpoints,94024
kuduro_bmr,wire_length_um,867578
