name,figure,value
tmu_bank,bench_activity_from_ns,5241.4
tmu_bank,bench_activity_to_ns,8241.4
tmu_bank,bench_all_miss_mlps,700.44
tmu_bank,bench_latency_max_cycles,12
tmu_bank,bench_lookup_mlps,781.74
tmu_bank,cell_area_um2,2175.06
tmu_bank,core_area_um2,17341.1
tmu_bank,die_area_um2,17341.1
tmu_bank,excepted_endpoints,0
tmu_bank,exceptions,2
tmu_bank,hold_slack_ns,0.005671
tmu_bank,period_ns,1.0667
tmu_bank,power_mw,28.4663
tmu_bank,setup_slack_ns,0.018808
tmu_bank,synth_cells,12486
tmu_bank,timed_endpoints,10450
tmu_bank,wire_length_um,150496
