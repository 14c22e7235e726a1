name,figure,value
slaney_bnr,bench_bist_cycles,5128
slaney_bnr,bench_latency_cycles,324
slaney_bnr,bench_mb_interval_cycles,96
slaney_bnr,cell_area_um2,13047.4
slaney_bnr,core_area_um2,56661
slaney_bnr,die_area_um2,58456.1
slaney_bnr,excepted_endpoints,5164
slaney_bnr,exceptions,18
slaney_bnr,hold_slack_ns,0.005059
slaney_bnr,max_delays_ns,1
slaney_bnr,period_ns,1
slaney_bnr,power_mw,138.215
slaney_bnr,setup_slack_ns,0.0061
slaney_bnr,synth_cells,71969
slaney_bnr,timed_endpoints,116368
slaney_bnr,wire_length_um,622316
slaney_bnr_eco1,bench_bist_cycles,5128
slaney_bnr_eco1,bench_latency_cycles,324
slaney_bnr_eco1,bench_mb_interval_cycles,96
slaney_bnr_eco1,cell_area_um2,13048.6
slaney_bnr_eco1,core_area_um2,56661
slaney_bnr_eco1,die_area_um2,58456.1
slaney_bnr_eco1,excepted_endpoints,5164
slaney_bnr_eco1,exceptions,18
slaney_bnr_eco1,hold_slack_ns,0.005156
slaney_bnr_eco1,max_delays_ns,1
slaney_bnr_eco1,period_ns,1
slaney_bnr_eco1,power_mw,138.221
slaney_bnr_eco1,setup_slack_ns,0.006109
slaney_bnr_eco1,synth_cells,72274
slaney_bnr_eco1,timed_endpoints,116379
slaney_bnr_eco1,wire_length_um,622568
slaney_bnr_eco2,bench_bist_cycles,5128
slaney_bnr_eco2,bench_latency_cycles,324
slaney_bnr_eco2,bench_mb_interval_cycles,96
slaney_bnr_eco2,cell_area_um2,13078.4
slaney_bnr_eco2,core_area_um2,56661
slaney_bnr_eco2,die_area_um2,58456.1
slaney_bnr_eco2,excepted_endpoints,5164
slaney_bnr_eco2,exceptions,18
slaney_bnr_eco2,hold_slack_ns,0.004183
slaney_bnr_eco2,max_delays_ns,1
slaney_bnr_eco2,period_ns,1
slaney_bnr_eco2,power_mw,138.241
slaney_bnr_eco2,setup_slack_ns,0.00611
slaney_bnr_eco2,synth_cells,72035
slaney_bnr_eco2,timed_endpoints,116386
slaney_bnr_eco2,wire_length_um,624372
