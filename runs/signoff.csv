name,figure,value
tarawa_pnc,bench_latency_cycles,320
tarawa_pnc,bench_samples_per_cycle,2
tarawa_pnc,cell_area_um2,3809.04
tarawa_pnc,core_area_um2,8573.04
tarawa_pnc,die_area_um2,9580.81
tarawa_pnc,excepted_endpoints,274
tarawa_pnc,exceptions,13
tarawa_pnc,hold_slack_ns,0.007115
tarawa_pnc,max_delays_ns,3.941
tarawa_pnc,period_ns,0.941
tarawa_pnc,power_mw,27.2765
tarawa_pnc,setup_slack_ns,0.0227
tarawa_pnc,synth_cells,23359
tarawa_pnc,timed_endpoints,15270
tarawa_pnc,wire_length_um,119786
tarawa_pnc_compact,bench_latency_cycles,320
tarawa_pnc_compact,bench_samples_per_cycle,2
tarawa_pnc_compact,cell_area_um2,3807.22
tarawa_pnc_compact,core_area_um2,7621.26
tarawa_pnc_compact,die_area_um2,8573.04
tarawa_pnc_compact,excepted_endpoints,274
tarawa_pnc_compact,exceptions,13
tarawa_pnc_compact,hold_slack_ns,0.007107
tarawa_pnc_compact,max_delays_ns,3.941
tarawa_pnc_compact,period_ns,0.941
tarawa_pnc_compact,power_mw,27.2243
tarawa_pnc_compact,setup_slack_ns,0.02671
tarawa_pnc_compact,synth_cells,23359
tarawa_pnc_compact,timed_endpoints,15270
tarawa_pnc_compact,wire_length_um,115194
tarawa_pnc_compact_id,bench_latency_cycles,320
tarawa_pnc_compact_id,bench_samples_per_cycle,2
tarawa_pnc_compact_id,cell_area_um2,3819.6
tarawa_pnc_compact_id,core_area_um2,7621.26
tarawa_pnc_compact_id,die_area_um2,8573.04
tarawa_pnc_compact_id,excepted_endpoints,274
tarawa_pnc_compact_id,exceptions,13
tarawa_pnc_compact_id,hold_slack_ns,0.007512
tarawa_pnc_compact_id,max_delays_ns,3.941
tarawa_pnc_compact_id,period_ns,0.941
tarawa_pnc_compact_id,power_mw,27.0937
tarawa_pnc_compact_id,setup_slack_ns,0.035557
tarawa_pnc_compact_id,synth_cells,23179
tarawa_pnc_compact_id,timed_endpoints,15285
tarawa_pnc_compact_id,wire_length_um,116895
tarawa_pnc_fast,bench_latency_cycles,320
tarawa_pnc_fast,bench_samples_per_cycle,2
tarawa_pnc_fast,cell_area_um2,3894.77
tarawa_pnc_fast,core_area_um2,8573.04
tarawa_pnc_fast,die_area_um2,9580.81
tarawa_pnc_fast,excepted_endpoints,274
tarawa_pnc_fast,exceptions,13
tarawa_pnc_fast,hold_slack_ns,0.00671
tarawa_pnc_fast,max_delays_ns,3.888
tarawa_pnc_fast,period_ns,0.888
tarawa_pnc_fast,power_mw,28.496
tarawa_pnc_fast,setup_slack_ns,0.019215
tarawa_pnc_fast,synth_cells,23560
tarawa_pnc_fast,timed_endpoints,15270
tarawa_pnc_fast,wire_length_um,123981
tarawa_pnc_fast_id,bench_latency_cycles,320
tarawa_pnc_fast_id,bench_samples_per_cycle,2
tarawa_pnc_fast_id,cell_area_um2,3858.87
tarawa_pnc_fast_id,core_area_um2,8573.04
tarawa_pnc_fast_id,die_area_um2,9580.81
tarawa_pnc_fast_id,excepted_endpoints,274
tarawa_pnc_fast_id,exceptions,13
tarawa_pnc_fast_id,hold_slack_ns,0.008137
tarawa_pnc_fast_id,max_delays_ns,3.888
tarawa_pnc_fast_id,period_ns,0.888
tarawa_pnc_fast_id,power_mw,28.3655
tarawa_pnc_fast_id,setup_slack_ns,0.012515
tarawa_pnc_fast_id,synth_cells,23582
tarawa_pnc_fast_id,timed_endpoints,15285
tarawa_pnc_fast_id,wire_length_um,118794
tarawa_pnc_id,bench_latency_cycles,320
tarawa_pnc_id,bench_samples_per_cycle,2
tarawa_pnc_id,cell_area_um2,3854.14
tarawa_pnc_id,core_area_um2,8573.04
tarawa_pnc_id,die_area_um2,9580.81
tarawa_pnc_id,excepted_endpoints,274
tarawa_pnc_id,exceptions,13
tarawa_pnc_id,hold_slack_ns,0.006874
tarawa_pnc_id,max_delays_ns,3.941
tarawa_pnc_id,period_ns,0.941
tarawa_pnc_id,power_mw,27.3746
tarawa_pnc_id,setup_slack_ns,0.034824
tarawa_pnc_id,synth_cells,23270
tarawa_pnc_id,timed_endpoints,15285
tarawa_pnc_id,wire_length_um,119906
tarawa_pnc_sp,bench_latency_cycles,320
tarawa_pnc_sp,bench_samples_per_cycle,2
tarawa_pnc_sp,cell_area_um2,3778.73
tarawa_pnc_sp,core_area_um2,8573.04
tarawa_pnc_sp,die_area_um2,9580.81
tarawa_pnc_sp,excepted_endpoints,274
tarawa_pnc_sp,exceptions,13
tarawa_pnc_sp,hold_slack_ns,0.007094
tarawa_pnc_sp,max_delays_ns,3.941
tarawa_pnc_sp,period_ns,0.941
tarawa_pnc_sp,power_mw,27.2839
tarawa_pnc_sp,setup_slack_ns,0.03005
tarawa_pnc_sp,synth_cells,23408
tarawa_pnc_sp,timed_endpoints,15202
tarawa_pnc_sp,wire_length_um,121082
tarawa_pnc_sp_eco,bench_latency_cycles,320
tarawa_pnc_sp_eco,bench_samples_per_cycle,2
tarawa_pnc_sp_eco,cell_area_um2,3778.73
tarawa_pnc_sp_eco,core_area_um2,8573.04
tarawa_pnc_sp_eco,die_area_um2,9580.81
tarawa_pnc_sp_eco,excepted_endpoints,274
tarawa_pnc_sp_eco,exceptions,13
tarawa_pnc_sp_eco,hold_slack_ns,0.007094
tarawa_pnc_sp_eco,max_delays_ns,3.941
tarawa_pnc_sp_eco,period_ns,0.941
tarawa_pnc_sp_eco,power_mw,27.2839
tarawa_pnc_sp_eco,setup_slack_ns,0.03005
tarawa_pnc_sp_eco,synth_cells,23408
tarawa_pnc_sp_eco,timed_endpoints,15202
tarawa_pnc_sp_eco,wire_length_um,121082
tarawa_pnc_sp_id,bench_latency_cycles,320
tarawa_pnc_sp_id,bench_samples_per_cycle,2
tarawa_pnc_sp_id,cell_area_um2,3794.74
tarawa_pnc_sp_id,core_area_um2,8573.04
tarawa_pnc_sp_id,die_area_um2,9580.81
tarawa_pnc_sp_id,excepted_endpoints,274
tarawa_pnc_sp_id,exceptions,13
tarawa_pnc_sp_id,hold_slack_ns,0.007217
tarawa_pnc_sp_id,max_delays_ns,3.941
tarawa_pnc_sp_id,period_ns,0.941
tarawa_pnc_sp_id,power_mw,27.2847
tarawa_pnc_sp_id,setup_slack_ns,0.035572
tarawa_pnc_sp_id,synth_cells,23386
tarawa_pnc_sp_id,timed_endpoints,15217
tarawa_pnc_sp_id,wire_length_um,120827
