name,figure,value
tarawa_pnc,bench_latency_cycles,320
tarawa_pnc,bench_samples_per_cycle,2
tarawa_pnc,cell_area_um2,3614.78
tarawa_pnc,core_area_um2,8573.04
tarawa_pnc,die_area_um2,9580.81
tarawa_pnc,excepted_endpoints,356
tarawa_pnc,exceptions,16
tarawa_pnc,hold_slack_ns,0.006973
tarawa_pnc,max_delays_ns,3.941
tarawa_pnc,period_ns,0.941
tarawa_pnc,power_mw,44.4626
tarawa_pnc,setup_slack_ns,0.026109
tarawa_pnc,synth_cells,23392
tarawa_pnc,timed_endpoints,12246
tarawa_pnc,wire_length_um,118042
tarawa_pnc_eco,bench_latency_cycles,320
tarawa_pnc_eco,bench_samples_per_cycle,2
tarawa_pnc_eco,cell_area_um2,3620.53
tarawa_pnc_eco,core_area_um2,8573.04
tarawa_pnc_eco,die_area_um2,9580.81
tarawa_pnc_eco,excepted_endpoints,364
tarawa_pnc_eco,exceptions,16
tarawa_pnc_eco,hold_slack_ns,0.006573
tarawa_pnc_eco,max_delays_ns,3.941
tarawa_pnc_eco,period_ns,0.941
tarawa_pnc_eco,power_mw,44.458
tarawa_pnc_eco,setup_slack_ns,0.026109
tarawa_pnc_eco,synth_cells,23623
tarawa_pnc_eco,timed_endpoints,12282
tarawa_pnc_eco,wire_length_um,118291
