name,figure,value
knutsford_qm,bench_egress_bubbles,0
knutsford_qm,bench_egress_busy_percent,67
knutsford_qm,bench_host_busy_percent,100
knutsford_qm,bench_idle_end_ns,53490
knutsford_qm,bench_idle_start_ns,23490
knutsford_qm,bench_ingress_stalls,0
knutsford_qm,bench_trigger_latency_cycles,8
knutsford_qm,bench_trigger_latency_during_release_cycles,8
knutsford_qm,bench_trigger_latency_loaded_cycles,8
knutsford_qm,bench_workload_end_ns,42816
knutsford_qm,bench_workload_start_ns,5736
knutsford_qm,bench_zero_length_delimiter_run_max,0
knutsford_qm,cell_area_um2,9923.5
knutsford_qm,core_area_um2,44044.2
knutsford_qm,die_area_um2,45925.4
knutsford_qm,excepted_endpoints,242
knutsford_qm,exceptions,11
knutsford_qm,hold_slack_ns,0.005573
knutsford_qm,max_delays_ns,1.111
knutsford_qm,period_ns,1.111
knutsford_qm,power_mw,88.7134
knutsford_qm,setup_slack_ns,0.086519
knutsford_qm,synth_cells,55214
knutsford_qm,timed_endpoints,54858
knutsford_qm,wire_length_um,560287
knutsford_qm_tid_map_eco,bench_egress_bubbles,0
knutsford_qm_tid_map_eco,bench_egress_busy_percent,67
knutsford_qm_tid_map_eco,bench_host_busy_percent,100
knutsford_qm_tid_map_eco,bench_idle_end_ns,53140
knutsford_qm_tid_map_eco,bench_idle_start_ns,23140
knutsford_qm_tid_map_eco,bench_ingress_stalls,0
knutsford_qm_tid_map_eco,bench_trigger_latency_cycles,8
knutsford_qm_tid_map_eco,bench_trigger_latency_during_release_cycles,8
knutsford_qm_tid_map_eco,bench_trigger_latency_loaded_cycles,8
knutsford_qm_tid_map_eco,bench_workload_end_ns,42496
knutsford_qm_tid_map_eco,bench_workload_start_ns,5416
knutsford_qm_tid_map_eco,bench_zero_length_delimiter_run_max,0
knutsford_qm_tid_map_eco,cell_area_um2,9923.5
knutsford_qm_tid_map_eco,core_area_um2,44044.2
knutsford_qm_tid_map_eco,die_area_um2,45925.4
knutsford_qm_tid_map_eco,excepted_endpoints,242
knutsford_qm_tid_map_eco,exceptions,11
knutsford_qm_tid_map_eco,hold_slack_ns,0.005573
knutsford_qm_tid_map_eco,max_delays_ns,1.111
knutsford_qm_tid_map_eco,period_ns,1.111
knutsford_qm_tid_map_eco,power_mw,89.0046
knutsford_qm_tid_map_eco,setup_slack_ns,0.086523
knutsford_qm_tid_map_eco,synth_cells,55037
knutsford_qm_tid_map_eco,timed_endpoints,54858
knutsford_qm_tid_map_eco,wire_length_um,560341
