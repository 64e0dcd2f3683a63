name,figure,value
kuduro_bmr,bench_cycles,3410
kuduro_bmr,bench_grant_ready_ns,9.274
kuduro_bmr,bench_loop_latency_cycles,10
kuduro_bmr,bench_samples_per_cycle,44
