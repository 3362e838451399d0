name,figure,value
rlm,bench_candidates_bound_per_kcycle,3919
rlm,bench_candidates_per_kcycle,3724
rlm,bench_clipped_bound_percent,108
rlm,bench_clipped_dilate_candidates_per_kcycle,3423
rlm,bench_clipped_erode_candidates_per_kcycle,3536
rlm,bench_clipped_partial_candidates_per_kcycle,3259
rlm,bench_first_run_latency_cycles,10
rlm,bench_rate3_bound_per_kcycle,2918
rlm,bench_rate3_candidates_per_kcycle,2758
rlm,bench_split_3to1_candidates_per_kcycle,3529
rlm,bench_split_4to1_candidates_per_kcycle,3777
rlm,cell_area_um2,1.02974e+06
rlm,core_area_um2,5.63275e+06
rlm,die_area_um2,5.78743e+06
rlm,excepted_endpoints,3762
rlm,exceptions,10
rlm,hold_slack_ns,0.058683
rlm,max_delays_ns,10
rlm,period_ns,10
rlm,power_mw,291.068
rlm,setup_slack_ns,-1.03976
rlm,synth_cells,80905
rlm,timed_endpoints,45821
rlm,wire_length_um,5.90956e+06
