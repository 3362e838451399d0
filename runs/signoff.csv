name,figure,value
rlm,bench_candidates_bound_per_kcycle,3781
rlm,bench_candidates_per_kcycle,3724
rlm,bench_clipped_bound_percent,112
rlm,bench_clipped_dilate_candidates_per_kcycle,3493
rlm,bench_clipped_erode_candidates_per_kcycle,3602
rlm,bench_clipped_five_candidates_per_kcycle,3390
rlm,bench_clipped_five_erode_candidates_per_kcycle,3376
rlm,bench_clipped_partial_candidates_per_kcycle,3264
rlm,bench_clipped_uneven_candidates_per_kcycle,2796
rlm,bench_first_run_latency_cycles,10
rlm,bench_rate3_bound_per_kcycle,2825
rlm,bench_rate3_candidates_per_kcycle,2758
rlm,bench_split_3to1_candidates_per_kcycle,3529
rlm,bench_split_4to1_candidates_per_kcycle,3777
rlm,cell_area_um2,964619
rlm,core_area_um2,5.63275e+06
rlm,die_area_um2,5.78743e+06
rlm,excepted_endpoints,4592
rlm,exceptions,10
rlm,hold_slack_ns,0.124464
rlm,max_delays_ns,10
rlm,period_ns,10
rlm,power_mw,289.327
rlm,setup_slack_ns,0.070314
rlm,synth_cells,74753
rlm,timed_endpoints,48417
rlm,wire_length_um,5.41322e+06
