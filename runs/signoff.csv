name,figure,value
occ_bank,bench_cycles,5113
occ_bank,bench_random_spread_results_per_kilocycle,3547
occ_bank,bench_release_latency_cycles,8
occ_bank,bench_results_per_kilocycle,3555
occ_bank,bench_single_bank_releases_per_kilocycle,1000
occ_bank,cell_area_um2,3940.29
occ_bank,core_area_um2,8426.07
occ_bank,die_area_um2,8827.32
occ_bank,excepted_endpoints,0
occ_bank,exceptions,1
occ_bank,hold_slack_ns,0.006035
occ_bank,period_ns,1
occ_bank,power_mw,36.1109
occ_bank,setup_slack_ns,0.052537
occ_bank,synth_cells,23420
occ_bank,timed_endpoints,23340
occ_bank,wire_length_um,146559
occ_top,bench_cycles,5113
occ_top,bench_random_spread_results_per_kilocycle,3547
occ_top,bench_release_latency_cycles,8
occ_top,bench_results_per_kilocycle,3555
occ_top,bench_single_bank_releases_per_kilocycle,1000
occ_top,cell_area_um2,5596.02
occ_top,core_area_um2,50330.5
occ_top,die_area_um2,51309.6
occ_top,excepted_endpoints,78
occ_top,exceptions,6
occ_top,hold_slack_ns,0.004991
occ_top,multicycles,3
occ_top,period_ns,1
occ_top,power_mw,157.547
occ_top,setup_slack_ns,-0.029907
occ_top,synth_cells,31110
occ_top,timed_endpoints,30242
occ_top,wire_length_um,493902
