name,figure,value
knutsford_qm,bench_egress_bubbles,0
knutsford_qm,bench_egress_busy_percent,66
knutsford_qm,bench_host_busy_percent,99
knutsford_qm,bench_idle_end_ns,52900
knutsford_qm,bench_idle_start_ns,22900
knutsford_qm,bench_ingress_stalls,0
knutsford_qm,bench_trigger_latency_cycles,8
knutsford_qm,bench_trigger_latency_during_release_cycles,8
knutsford_qm,bench_trigger_latency_loaded_cycles,8
knutsford_qm,bench_workload_end_ns,42556
knutsford_qm,bench_workload_start_ns,5476
knutsford_qm,bench_zero_length_delimiter_run_max,8
knutsford_qm,cell_area_um2,10503.7
knutsford_qm,core_area_um2,44044.2
knutsford_qm,die_area_um2,45925.4
knutsford_qm,excepted_endpoints,246
knutsford_qm,exceptions,11
knutsford_qm,hold_slack_ns,0.017364
knutsford_qm,max_delays_ns,1.111
knutsford_qm,period_ns,1.111
knutsford_qm,power_mw,88.5535
knutsford_qm,setup_slack_ns,0.13756
knutsford_qm,synth_cells,58245
knutsford_qm,timed_endpoints,57334
knutsford_qm,wire_length_um,581627
knutsford_qm_1ghz,bench_egress_bubbles,0
knutsford_qm_1ghz,bench_egress_busy_percent,62
knutsford_qm_1ghz,bench_host_busy_percent,100
knutsford_qm_1ghz,bench_idle_end_ns,52537
knutsford_qm_1ghz,bench_idle_start_ns,22537
knutsford_qm_1ghz,bench_ingress_stalls,0
knutsford_qm_1ghz,bench_trigger_latency_cycles,8
knutsford_qm_1ghz,bench_trigger_latency_during_release_cycles,8
knutsford_qm_1ghz,bench_trigger_latency_loaded_cycles,8
knutsford_qm_1ghz,bench_workload_end_ns,42426
knutsford_qm_1ghz,bench_workload_start_ns,5346
knutsford_qm_1ghz,bench_zero_length_delimiter_run_max,0
knutsford_qm_1ghz,cell_area_um2,10503.7
knutsford_qm_1ghz,core_area_um2,44044.2
knutsford_qm_1ghz,die_area_um2,45925.4
knutsford_qm_1ghz,excepted_endpoints,246
knutsford_qm_1ghz,exceptions,11
knutsford_qm_1ghz,hold_slack_ns,0.017364
knutsford_qm_1ghz,max_delays_ns,1
knutsford_qm_1ghz,period_ns,1
knutsford_qm_1ghz,power_mw,97.9141
knutsford_qm_1ghz,setup_slack_ns,0.02656
knutsford_qm_1ghz,synth_cells,58245
knutsford_qm_1ghz,timed_endpoints,57334
knutsford_qm_1ghz,wire_length_um,581627
