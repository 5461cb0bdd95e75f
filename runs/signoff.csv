name,figure,value
tmu,bench_activity_from_ns,5242.2
tmu,bench_activity_to_ns,8242.2
tmu,bench_all_miss_mlps,698.12
tmu,bench_latency_max_cycles,12
tmu,bench_lookup_mlps,781.23
tmu,cell_area_um2,2394.36
tmu,core_area_um2,89616.8
tmu,die_area_um2,89616.8
tmu,excepted_endpoints,844
tmu,exceptions,14
tmu,hold_slack_ns,0.017771
tmu,max_delays_ns,11.0667
tmu,period_ns,1.0667
tmu,power_mw,89.3005
tmu,setup_slack_ns,0.098432
tmu,synth_cells,8304
tmu,timed_endpoints,17735
tmu,wire_length_um,189903
tmu_1g,bench_activity_from_ns,5165.5
tmu_1g,bench_activity_to_ns,8165.5
tmu_1g,bench_all_miss_mlps,700
tmu_1g,bench_latency_max_cycles,12
tmu_1g,bench_lookup_mlps,833.33
tmu_1g,cell_area_um2,2361.89
tmu_1g,core_area_um2,89616.8
tmu_1g,die_area_um2,89616.8
tmu_1g,excepted_endpoints,844
tmu_1g,exceptions,14
tmu_1g,hold_slack_ns,0.015255
tmu_1g,max_delays_ns,11
tmu_1g,period_ns,1
tmu_1g,power_mw,91.9087
tmu_1g,setup_slack_ns,0.103106
tmu_1g,synth_cells,8304
tmu_1g,timed_endpoints,17739
tmu_1g,wire_length_um,186928
tmu_bank,bench_activity_from_ns,5242.2
tmu_bank,bench_activity_to_ns,8242.2
tmu_bank,bench_all_miss_mlps,698.12
tmu_bank,bench_latency_max_cycles,12
tmu_bank,bench_lookup_mlps,781.23
tmu_bank,cell_area_um2,2261.52
tmu_bank,core_area_um2,17341.1
tmu_bank,die_area_um2,17341.1
tmu_bank,excepted_endpoints,0
tmu_bank,exceptions,2
tmu_bank,hold_slack_ns,0.007869
tmu_bank,period_ns,1.0667
tmu_bank,power_mw,18.2659
tmu_bank,setup_slack_ns,0.017439
tmu_bank,synth_cells,12427
tmu_bank,timed_endpoints,10548
tmu_bank,wire_length_um,151385
tmu_bank_1g,bench_activity_from_ns,5165.5
tmu_bank_1g,bench_activity_to_ns,8165.5
tmu_bank_1g,bench_all_miss_mlps,700
tmu_bank_1g,bench_latency_max_cycles,12
tmu_bank_1g,bench_lookup_mlps,833.33
tmu_bank_1g,cell_area_um2,2224.86
tmu_bank_1g,core_area_um2,17341.1
tmu_bank_1g,die_area_um2,17341.1
tmu_bank_1g,excepted_endpoints,0
tmu_bank_1g,exceptions,2
tmu_bank_1g,hold_slack_ns,0.005991
tmu_bank_1g,period_ns,1
tmu_bank_1g,power_mw,18.7079
tmu_bank_1g,setup_slack_ns,0.014246
tmu_bank_1g,synth_cells,12427
tmu_bank_1g,timed_endpoints,10548
tmu_bank_1g,wire_length_um,150839
tmu_bank_respin,bench_activity_from_ns,5242.2
tmu_bank_respin,bench_activity_to_ns,8242.2
tmu_bank_respin,bench_all_miss_mlps,698.12
tmu_bank_respin,bench_latency_max_cycles,12
tmu_bank_respin,bench_lookup_mlps,781.23
tmu_bank_respin,cell_area_um2,2261.52
tmu_bank_respin,core_area_um2,17341.1
tmu_bank_respin,die_area_um2,17341.1
tmu_bank_respin,excepted_endpoints,0
tmu_bank_respin,exceptions,2
tmu_bank_respin,hold_slack_ns,0.007869
tmu_bank_respin,period_ns,1.0667
tmu_bank_respin,power_mw,18.2663
tmu_bank_respin,setup_slack_ns,0.009204
tmu_bank_respin,synth_cells,12386
tmu_bank_respin,timed_endpoints,10550
tmu_bank_respin,wire_length_um,151580
tmu_respin,bench_activity_from_ns,5242.2
tmu_respin,bench_activity_to_ns,8242.2
tmu_respin,bench_all_miss_mlps,698.12
tmu_respin,bench_latency_max_cycles,12
tmu_respin,bench_lookup_mlps,781.23
tmu_respin,cell_area_um2,2394.36
tmu_respin,core_area_um2,89616.8
tmu_respin,die_area_um2,89616.8
tmu_respin,excepted_endpoints,844
tmu_respin,exceptions,14
tmu_respin,hold_slack_ns,0.017756
tmu_respin,max_delays_ns,11.0667
tmu_respin,period_ns,1.0667
tmu_respin,power_mw,89.3046
tmu_respin,setup_slack_ns,0.098432
tmu_respin,synth_cells,8319
tmu_respin,timed_endpoints,17743
tmu_respin,wire_length_um,189952
tmu_wild,bench_activity_from_ns,5242.2
tmu_wild,bench_activity_to_ns,8242.2
tmu_wild,bench_all_miss_mlps,698.12
tmu_wild,bench_latency_max_cycles,12
tmu_wild,bench_lookup_mlps,781.23
tmu_wild,cell_area_um2,6424.98
tmu_wild,core_area_um2,10391.2
tmu_wild,die_area_um2,10391.2
tmu_wild,excepted_endpoints,0
tmu_wild,exceptions,2
tmu_wild,hold_slack_ns,0.007678
tmu_wild,period_ns,1.0667
tmu_wild,power_mw,10.3808
tmu_wild,setup_slack_ns,0.01382
tmu_wild,synth_cells,27860
tmu_wild,timed_endpoints,42332
tmu_wild,wire_length_um,265749
tmu_wild_1g,bench_activity_from_ns,5165.5
tmu_wild_1g,bench_activity_to_ns,8165.5
tmu_wild_1g,bench_all_miss_mlps,700
tmu_wild_1g,bench_latency_max_cycles,12
tmu_wild_1g,bench_lookup_mlps,833.33
tmu_wild_1g,cell_area_um2,6287
tmu_wild_1g,core_area_um2,10391.2
tmu_wild_1g,die_area_um2,10391.2
tmu_wild_1g,excepted_endpoints,0
tmu_wild_1g,exceptions,2
tmu_wild_1g,hold_slack_ns,0.002744
tmu_wild_1g,period_ns,1
tmu_wild_1g,power_mw,10.7535
tmu_wild_1g,setup_slack_ns,0.027042
tmu_wild_1g,synth_cells,27860
tmu_wild_1g,timed_endpoints,42332
tmu_wild_1g,wire_length_um,261200
