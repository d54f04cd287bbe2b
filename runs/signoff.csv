name,figure,value
napier_tsq,bench_capture_trigger_offset_samples,0
napier_tsq,bench_full_end_ns,17943.2
napier_tsq,bench_full_start_ns,12939.2
napier_tsq,bench_idle_end_ns,23607.7
napier_tsq,bench_idle_start_ns,18603.7
napier_tsq,bench_probe_to_east_cycles,16
napier_tsq,bench_remote_to_state_cycles_latency0,10
napier_tsq,bench_remote_to_state_cycles_latency1,13
napier_tsq,bench_remote_to_state_cycles_latency11,11
napier_tsq,bench_remote_to_state_cycles_latency15,11
napier_tsq,bench_remote_to_state_cycles_latency16,10
napier_tsq,bench_remote_to_state_cycles_latency31,11
napier_tsq,bench_remote_to_state_cycles_latency6,12
napier_tsq,bench_samples_per_half_cycle,1
napier_tsq,bench_steps_per_qtr_cycle,1
napier_tsq,cell_area_um2,15344.8
napier_tsq,core_area_um2,50657.2
napier_tsq,die_area_um2,54621.1
napier_tsq,excepted_endpoints,4
napier_tsq,exceptions,5
napier_tsq,hold_slack_ns,0.004485
napier_tsq,max_delays_ns,0.8333
napier_tsq,period_ns,0.8333
napier_tsq,power_mw,105.359
napier_tsq,setup_slack_ns,0.054609
napier_tsq,synth_cells,78926
napier_tsq,timed_endpoints,102278
napier_tsq,wire_length_um,1.06343e+06
napier_tsq_eco,bench_capture_trigger_offset_samples,0
napier_tsq_eco,bench_full_end_ns,17943.2
napier_tsq_eco,bench_full_start_ns,12939.2
napier_tsq_eco,bench_idle_end_ns,23607.7
napier_tsq_eco,bench_idle_start_ns,18603.7
napier_tsq_eco,bench_probe_to_east_cycles,16
napier_tsq_eco,bench_remote_to_state_cycles_latency0,10
napier_tsq_eco,bench_remote_to_state_cycles_latency1,13
napier_tsq_eco,bench_remote_to_state_cycles_latency11,11
napier_tsq_eco,bench_remote_to_state_cycles_latency15,11
napier_tsq_eco,bench_remote_to_state_cycles_latency16,10
napier_tsq_eco,bench_remote_to_state_cycles_latency31,11
napier_tsq_eco,bench_remote_to_state_cycles_latency6,12
napier_tsq_eco,bench_samples_per_half_cycle,1
napier_tsq_eco,bench_steps_per_qtr_cycle,1
napier_tsq_eco,cell_area_um2,15351.4
napier_tsq_eco,core_area_um2,50657.2
napier_tsq_eco,die_area_um2,54621.1
napier_tsq_eco,excepted_endpoints,4
napier_tsq_eco,exceptions,5
napier_tsq_eco,hold_slack_ns,0.009008
napier_tsq_eco,max_delays_ns,0.8333
napier_tsq_eco,period_ns,0.8333
napier_tsq_eco,power_mw,105.606
napier_tsq_eco,setup_slack_ns,0.04153
napier_tsq_eco,synth_cells,79732
napier_tsq_eco,timed_endpoints,102268
napier_tsq_eco,wire_length_um,1.07897e+06
