name,figure,value
terrapin_cfr,bench_cycles,3547
terrapin_cfr,bench_full_end_ns,2562.31
terrapin_cfr,bench_full_start_ns,1747.91
terrapin_cfr,bench_idle_end_ns,3152.75
terrapin_cfr,bench_idle_start_ns,2745.55
terrapin_cfr,bench_latency_cycles,156
terrapin_cfr,bench_samples_per_cycle,4
terrapin_cfr,cell_area_um2,8640.44
terrapin_cfr,core_area_um2,20393.9
terrapin_cfr,die_area_um2,21721.3
terrapin_cfr,excepted_endpoints,532
terrapin_cfr,exceptions,7
terrapin_cfr,hold_slack_ns,0.009027
terrapin_cfr,max_delays_ns,1.0172
terrapin_cfr,multicycles,1
terrapin_cfr,period_ns,1.0172
terrapin_cfr,power_mw,31.2261
terrapin_cfr,setup_slack_ns,0.05038
terrapin_cfr,synth_cells,49961
terrapin_cfr,timed_endpoints,50009
terrapin_cfr,wire_length_um,208285
terrapin_cfr_dense,bench_cycles,3547
terrapin_cfr_dense,bench_full_end_ns,2562.31
terrapin_cfr_dense,bench_full_start_ns,1747.91
terrapin_cfr_dense,bench_idle_end_ns,3152.75
terrapin_cfr_dense,bench_idle_start_ns,2745.55
terrapin_cfr_dense,bench_latency_cycles,156
terrapin_cfr_dense,bench_samples_per_cycle,4
terrapin_cfr_dense,cell_area_um2,8751.12
terrapin_cfr_dense,core_area_um2,15089
terrapin_cfr_dense,die_area_um2,16233.7
terrapin_cfr_dense,excepted_endpoints,532
terrapin_cfr_dense,exceptions,7
terrapin_cfr_dense,hold_slack_ns,0.008155
terrapin_cfr_dense,max_delays_ns,1.0172
terrapin_cfr_dense,multicycles,1
terrapin_cfr_dense,period_ns,1.0172
terrapin_cfr_dense,power_mw,31.1585
terrapin_cfr_dense,setup_slack_ns,0.044169
terrapin_cfr_dense,synth_cells,49961
terrapin_cfr_dense,timed_endpoints,50145
terrapin_cfr_dense,wire_length_um,183861
terrapin_cfr_dense_eco_a,bench_cycles,3547
terrapin_cfr_dense_eco_a,bench_full_end_ns,2562.31
terrapin_cfr_dense_eco_a,bench_full_start_ns,1747.91
terrapin_cfr_dense_eco_a,bench_idle_end_ns,3152.75
terrapin_cfr_dense_eco_a,bench_idle_start_ns,2745.55
terrapin_cfr_dense_eco_a,bench_latency_cycles,156
terrapin_cfr_dense_eco_a,bench_samples_per_cycle,4
terrapin_cfr_dense_eco_a,cell_area_um2,8751.12
terrapin_cfr_dense_eco_a,core_area_um2,15089
terrapin_cfr_dense_eco_a,die_area_um2,16233.7
terrapin_cfr_dense_eco_a,eco_cells_changed,0
terrapin_cfr_dense_eco_a,eco_moved_share,0
terrapin_cfr_dense_eco_a,excepted_endpoints,532
terrapin_cfr_dense_eco_a,exceptions,7
terrapin_cfr_dense_eco_a,hold_slack_ns,0.008155
terrapin_cfr_dense_eco_a,max_delays_ns,1.0172
terrapin_cfr_dense_eco_a,multicycles,1
terrapin_cfr_dense_eco_a,period_ns,1.0172
terrapin_cfr_dense_eco_a,power_mw,31.177
terrapin_cfr_dense_eco_a,setup_slack_ns,0.044169
terrapin_cfr_dense_eco_a,synth_cells,50244
terrapin_cfr_dense_eco_a,timed_endpoints,50153
terrapin_cfr_dense_eco_a,wire_length_um,184980
terrapin_cfr_dense_eco_ab,bench_cycles,3547
terrapin_cfr_dense_eco_ab,bench_full_end_ns,2562.31
terrapin_cfr_dense_eco_ab,bench_full_start_ns,1747.91
terrapin_cfr_dense_eco_ab,bench_idle_end_ns,3152.75
terrapin_cfr_dense_eco_ab,bench_idle_start_ns,2745.55
terrapin_cfr_dense_eco_ab,bench_latency_cycles,156
terrapin_cfr_dense_eco_ab,bench_samples_per_cycle,4
terrapin_cfr_dense_eco_ab,cell_area_um2,8751.12
terrapin_cfr_dense_eco_ab,core_area_um2,15089
terrapin_cfr_dense_eco_ab,die_area_um2,16233.7
terrapin_cfr_dense_eco_ab,eco_cells_changed,0
terrapin_cfr_dense_eco_ab,eco_moved_share,0
terrapin_cfr_dense_eco_ab,excepted_endpoints,540
terrapin_cfr_dense_eco_ab,exceptions,7
terrapin_cfr_dense_eco_ab,hold_slack_ns,0.008154
terrapin_cfr_dense_eco_ab,max_delays_ns,1.0172
terrapin_cfr_dense_eco_ab,multicycles,1
terrapin_cfr_dense_eco_ab,period_ns,1.0172
terrapin_cfr_dense_eco_ab,power_mw,31.1825
terrapin_cfr_dense_eco_ab,setup_slack_ns,0.042325
terrapin_cfr_dense_eco_ab,synth_cells,50357
terrapin_cfr_dense_eco_ab,timed_endpoints,50185
terrapin_cfr_dense_eco_ab,wire_length_um,186932
terrapin_cfr_dense_eco_b,bench_cycles,3547
terrapin_cfr_dense_eco_b,bench_full_end_ns,2562.31
terrapin_cfr_dense_eco_b,bench_full_start_ns,1747.91
terrapin_cfr_dense_eco_b,bench_idle_end_ns,3152.75
terrapin_cfr_dense_eco_b,bench_idle_start_ns,2745.55
terrapin_cfr_dense_eco_b,bench_latency_cycles,156
terrapin_cfr_dense_eco_b,bench_samples_per_cycle,4
terrapin_cfr_dense_eco_b,cell_area_um2,8751.12
terrapin_cfr_dense_eco_b,core_area_um2,15089
terrapin_cfr_dense_eco_b,die_area_um2,16233.7
terrapin_cfr_dense_eco_b,eco_cells_changed,0
terrapin_cfr_dense_eco_b,eco_moved_share,0
terrapin_cfr_dense_eco_b,excepted_endpoints,540
terrapin_cfr_dense_eco_b,exceptions,7
terrapin_cfr_dense_eco_b,hold_slack_ns,0.008153
terrapin_cfr_dense_eco_b,max_delays_ns,1.0172
terrapin_cfr_dense_eco_b,multicycles,1
terrapin_cfr_dense_eco_b,period_ns,1.0172
terrapin_cfr_dense_eco_b,power_mw,31.1651
terrapin_cfr_dense_eco_b,setup_slack_ns,0.044149
terrapin_cfr_dense_eco_b,synth_cells,49878
terrapin_cfr_dense_eco_b,timed_endpoints,50177
terrapin_cfr_dense_eco_b,wire_length_um,186118
terrapin_cfr_eco_a,bench_cycles,3547
terrapin_cfr_eco_a,bench_full_end_ns,2562.31
terrapin_cfr_eco_a,bench_full_start_ns,1747.91
terrapin_cfr_eco_a,bench_idle_end_ns,3152.75
terrapin_cfr_eco_a,bench_idle_start_ns,2745.55
terrapin_cfr_eco_a,bench_latency_cycles,156
terrapin_cfr_eco_a,bench_samples_per_cycle,4
terrapin_cfr_eco_a,cell_area_um2,8659.47
terrapin_cfr_eco_a,core_area_um2,20393.9
terrapin_cfr_eco_a,die_area_um2,21721.3
terrapin_cfr_eco_a,eco_cells_changed,150
terrapin_cfr_eco_a,eco_moved_share,0
terrapin_cfr_eco_a,excepted_endpoints,532
terrapin_cfr_eco_a,exceptions,7
terrapin_cfr_eco_a,hold_slack_ns,0.009027
terrapin_cfr_eco_a,max_delays_ns,1.0172
terrapin_cfr_eco_a,multicycles,1
terrapin_cfr_eco_a,period_ns,1.0172
terrapin_cfr_eco_a,power_mw,31.2426
terrapin_cfr_eco_a,setup_slack_ns,0.05038
terrapin_cfr_eco_a,synth_cells,50244
terrapin_cfr_eco_a,timed_endpoints,50025
terrapin_cfr_eco_a,wire_length_um,209114
terrapin_cfr_eco_ab,bench_cycles,3547
terrapin_cfr_eco_ab,bench_full_end_ns,2562.31
terrapin_cfr_eco_ab,bench_full_start_ns,1747.91
terrapin_cfr_eco_ab,bench_idle_end_ns,3152.75
terrapin_cfr_eco_ab,bench_idle_start_ns,2745.55
terrapin_cfr_eco_ab,bench_latency_cycles,156
terrapin_cfr_eco_ab,bench_samples_per_cycle,4
terrapin_cfr_eco_ab,cell_area_um2,8667.24
terrapin_cfr_eco_ab,core_area_um2,20393.9
terrapin_cfr_eco_ab,die_area_um2,21721.3
terrapin_cfr_eco_ab,eco_cells_changed,194
terrapin_cfr_eco_ab,eco_moved_share,0
terrapin_cfr_eco_ab,excepted_endpoints,540
terrapin_cfr_eco_ab,exceptions,7
terrapin_cfr_eco_ab,hold_slack_ns,0.008005
terrapin_cfr_eco_ab,max_delays_ns,1.0172
terrapin_cfr_eco_ab,multicycles,1
terrapin_cfr_eco_ab,period_ns,1.0172
terrapin_cfr_eco_ab,power_mw,31.2565
terrapin_cfr_eco_ab,setup_slack_ns,0.050152
terrapin_cfr_eco_ab,synth_cells,50357
terrapin_cfr_eco_ab,timed_endpoints,50089
terrapin_cfr_eco_ab,wire_length_um,210205
terrapin_cfr_eco_b,bench_cycles,3547
terrapin_cfr_eco_b,bench_full_end_ns,2562.31
terrapin_cfr_eco_b,bench_full_start_ns,1747.91
terrapin_cfr_eco_b,bench_idle_end_ns,3152.75
terrapin_cfr_eco_b,bench_idle_start_ns,2745.55
terrapin_cfr_eco_b,bench_latency_cycles,156
terrapin_cfr_eco_b,bench_samples_per_cycle,4
terrapin_cfr_eco_b,cell_area_um2,8648.61
terrapin_cfr_eco_b,core_area_um2,20393.9
terrapin_cfr_eco_b,die_area_um2,21721.3
terrapin_cfr_eco_b,eco_cells_changed,50
terrapin_cfr_eco_b,eco_moved_share,0
terrapin_cfr_eco_b,excepted_endpoints,540
terrapin_cfr_eco_b,exceptions,7
terrapin_cfr_eco_b,hold_slack_ns,0.008187
terrapin_cfr_eco_b,max_delays_ns,1.0172
terrapin_cfr_eco_b,multicycles,1
terrapin_cfr_eco_b,period_ns,1.0172
terrapin_cfr_eco_b,power_mw,31.2407
terrapin_cfr_eco_b,setup_slack_ns,0.050178
terrapin_cfr_eco_b,synth_cells,49878
terrapin_cfr_eco_b,timed_endpoints,50073
terrapin_cfr_eco_b,wire_length_um,209503
terrapin_cfr_fast,bench_cycles,3547
terrapin_cfr_fast,bench_full_end_ns,2275.37
terrapin_cfr_fast,bench_full_start_ns,1552.17
terrapin_cfr_fast,bench_idle_end_ns,2799.69
terrapin_cfr_fast,bench_idle_start_ns,2438.09
terrapin_cfr_fast,bench_latency_cycles,156
terrapin_cfr_fast,bench_samples_per_cycle,4
terrapin_cfr_fast,cell_area_um2,8963.97
terrapin_cfr_fast,core_area_um2,20393.9
terrapin_cfr_fast,die_area_um2,21721.3
terrapin_cfr_fast,excepted_endpoints,532
terrapin_cfr_fast,exceptions,7
terrapin_cfr_fast,hold_slack_ns,0.00865
terrapin_cfr_fast,max_delays_ns,0.9042
terrapin_cfr_fast,multicycles,1
terrapin_cfr_fast,period_ns,0.9042
terrapin_cfr_fast,power_mw,36.7234
terrapin_cfr_fast,setup_slack_ns,0.051698
terrapin_cfr_fast,synth_cells,52494
terrapin_cfr_fast,timed_endpoints,50009
terrapin_cfr_fast,wire_length_um,214732
