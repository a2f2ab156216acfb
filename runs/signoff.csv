name,figure,value
srs_chest,bench_fit_comb_positions,64
srs_chest,bench_fit_lanes,1
srs_chest,bench_fit_latency_cycles,65762
srs_chest,bench_full_load_end_ns,216839
srs_chest,bench_full_load_start_ns,15154
srs_chest,bench_idle_end_ns,68048
srs_chest,bench_idle_start_ns,1328
srs_chest,bench_n512_latency_bound_cycles,296912
srs_chest,bench_n512_latency_cycles,295138
srs_chest,bench_partial_end_ns,150055
srs_chest,bench_partial_start_ns,15154
srs_chest,cell_area_um2,7752.4
srs_chest,core_area_um2,395882
srs_chest,die_area_um2,398629
srs_chest,excepted_endpoints,10528
srs_chest,exceptions,13
srs_chest,fit_latency_margin_cycles,1774
srs_chest,hold_slack_ns,0.003108
srs_chest,max_delays_ns,13.5172
srs_chest,period_ns,1.0172
srs_chest,power_mw,216.059
srs_chest,setup_slack_ns,0.001709
srs_chest,synth_cells,37309
srs_chest,timed_endpoints,61465
srs_chest,wire_length_um,739437
srs_slice,bench_fit_comb_positions,64
srs_slice,bench_fit_lanes,1
srs_slice,bench_fit_latency_cycles,65762
srs_slice,bench_full_load_end_ns,216839
srs_slice,bench_full_load_start_ns,15154
srs_slice,cell_area_um2,8382.89
srs_slice,core_area_um2,28972.2
srs_slice,die_area_um2,29743.2
srs_slice,excepted_endpoints,0
srs_slice,exceptions,2
srs_slice,hold_slack_ns,0.003248
srs_slice,period_ns,1.0172
srs_slice,power_mw,25.3849
srs_slice,setup_slack_ns,0.008002
srs_slice,synth_cells,62390
srs_slice,timed_endpoints,32070
srs_slice,wire_length_um,371875
