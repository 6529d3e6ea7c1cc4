name,figure,value
rce_cluster,bench_steps_per_kcycle,786
rce_cluster,cell_area_um2,11625.1
rce_cluster,core_area_um2,34362.3
rce_cluster,die_area_um2,34362.3
rce_cluster,excepted_endpoints,0
rce_cluster,exceptions,4
rce_cluster,hold_slack_ns,0.001692
rce_cluster,period_ns,0.709
rce_cluster,power_mw,100.547
rce_cluster,setup_slack_ns,0.016338
rce_cluster,synth_cells,57478
rce_cluster,timed_endpoints,61686
rce_cluster,wire_length_um,475555
rce_hash,cell_area_um2,4041.08
rce_hash,core_area_um2,22702.6
rce_hash,die_area_um2,22702.6
rce_hash,excepted_endpoints,0
rce_hash,exceptions,4
rce_hash,hold_slack_ns,0.006816
rce_hash,period_ns,0.709
rce_hash,power_mw,65.3071
rce_hash,setup_slack_ns,0.029573
rce_hash,synth_cells,17049
rce_hash,timed_endpoints,22514
rce_hash,wire_length_um,307445
rce_hash_eco,cell_area_um2,4038.67
rce_hash_eco,core_area_um2,22702.6
rce_hash_eco,die_area_um2,22702.6
rce_hash_eco,eco_cells_pct,0.216443
rce_hash_eco,eco_nets_rerouted,221
rce_hash_eco,excepted_endpoints,0
rce_hash_eco,exceptions,4
rce_hash_eco,hold_slack_ns,0.00557
rce_hash_eco,period_ns,0.709
rce_hash_eco,power_mw,65.3705
rce_hash_eco,setup_slack_ns,0.025556
rce_hash_eco,synth_cells,17088
rce_hash_eco,timed_endpoints,22514
rce_hash_eco,wire_length_um,307879
rce_top,bench_steps_per_kcycle,786
rce_top,cell_area_um2,10658.2
rce_top,core_area_um2,251476
rce_top,die_area_um2,251476
rce_top,excepted_endpoints,4222
rce_top,exceptions,15
rce_top,hold_slack_ns,0.004245
rce_top,max_delays_ns,8.449
rce_top,period_ns,0.709
rce_top,power_mw,501.052
rce_top,power_per_march_rate,0.63747
rce_top,setup_slack_ns,0.01515
rce_top,synth_cells,47319
rce_top,timed_endpoints,65246
rce_top,wire_length_um,1.54203e+06
rce_top_eco,bench_steps_per_kcycle,786
rce_top_eco,cell_area_um2,10658.2
rce_top_eco,core_area_um2,251476
rce_top_eco,die_area_um2,251476
rce_top_eco,excepted_endpoints,4222
rce_top_eco,exceptions,15
rce_top_eco,hold_slack_ns,0.004245
rce_top_eco,max_delays_ns,8.449
rce_top_eco,period_ns,0.709
rce_top_eco,power_mw,501.115
rce_top_eco,power_per_march_rate,0.637551
rce_top_eco,setup_slack_ns,0.01515
rce_top_eco,synth_cells,47319
rce_top_eco,timed_endpoints,65246
rce_top_eco,wire_length_um,1.54203e+06
