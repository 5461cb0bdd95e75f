name,figure,value
tmu,bench_activity_from_ns,5242.2
tmu,bench_activity_to_ns,8242.2
tmu,bench_all_miss_mlps,698.12
tmu,bench_latency_max_cycles,12
tmu,bench_lookup_mlps,781.23
tmu,cell_area_um2,2315.19
tmu,core_area_um2,89616.8
tmu,die_area_um2,89616.8
tmu,excepted_endpoints,836
tmu,exceptions,14
tmu,hold_slack_ns,0.008796
tmu,max_delays_ns,11.0667
tmu,period_ns,1.0667
tmu,power_mw,132.247
tmu,setup_slack_ns,0.063155
tmu,synth_cells,8183
tmu,timed_endpoints,17713
tmu,wire_length_um,192262
tmu_bank,bench_activity_from_ns,5242.2
tmu_bank,bench_activity_to_ns,8242.2
tmu_bank,bench_all_miss_mlps,698.12
tmu_bank,bench_latency_max_cycles,12
tmu_bank,bench_lookup_mlps,781.23
tmu_bank,cell_area_um2,2174.67
tmu_bank,core_area_um2,17341.1
tmu_bank,die_area_um2,17341.1
tmu_bank,excepted_endpoints,0
tmu_bank,exceptions,2
tmu_bank,hold_slack_ns,0.005895
tmu_bank,period_ns,1.0667
tmu_bank,power_mw,28.5386
tmu_bank,setup_slack_ns,0.02265
tmu_bank,synth_cells,12486
tmu_bank,timed_endpoints,10470
tmu_bank,wire_length_um,152794
tmu_wild,bench_activity_from_ns,5242.2
tmu_wild,bench_activity_to_ns,8242.2
tmu_wild,bench_all_miss_mlps,698.12
tmu_wild,bench_latency_max_cycles,12
tmu_wild,bench_lookup_mlps,781.23
tmu_wild,cell_area_um2,6575.97
tmu_wild,core_area_um2,10391.2
tmu_wild,die_area_um2,10391.2
tmu_wild,excepted_endpoints,0
tmu_wild,exceptions,2
tmu_wild,hold_slack_ns,0.003996
tmu_wild,period_ns,1.0667
tmu_wild,power_mw,12.7467
tmu_wild,setup_slack_ns,0.007207
tmu_wild,synth_cells,27746
tmu_wild,timed_endpoints,42168
tmu_wild,wire_length_um,264494
