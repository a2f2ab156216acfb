name,figure,value
srs_slice,bench_fit_comb_positions,64
srs_slice,bench_fit_lanes,1
srs_slice,bench_fit_latency_cycles,65762
srs_slice,bench_full_load_end_ns,216839
srs_slice,bench_full_load_start_ns,15154
srs_slice,cell_area_um2,8363.23
srs_slice,core_area_um2,28972.2
srs_slice,die_area_um2,29743.2
srs_slice,excepted_endpoints,0
srs_slice,exceptions,2
srs_slice,hold_slack_ns,0.00398
srs_slice,period_ns,1.0172
srs_slice,power_mw,25.3932
srs_slice,setup_slack_ns,0.005984
srs_slice,synth_cells,62378
srs_slice,timed_endpoints,32064
srs_slice,wire_length_um,364031
