name,figure,value
knutsford_qm,bench_egress_bubbles,0
knutsford_qm,bench_egress_busy_percent,65
knutsford_qm,bench_host_busy_percent,100
knutsford_qm,bench_idle_end_ns,50240
knutsford_qm,bench_idle_start_ns,20240
knutsford_qm,bench_ingress_stalls,0
knutsford_qm,bench_trigger_latency_cycles,8
knutsford_qm,bench_trigger_latency_during_release_cycles,8
knutsford_qm,bench_trigger_latency_loaded_cycles,8
knutsford_qm,bench_workload_end_ns,39486
knutsford_qm,bench_workload_start_ns,2406
knutsford_qm,bench_zero_length_delimiter_run_max,8
knutsford_qm,cell_area_um2,10351.9
knutsford_qm,core_area_um2,45198.5
knutsford_qm,die_area_um2,47103.9
knutsford_qm,excepted_endpoints,242
knutsford_qm,exceptions,11
knutsford_qm,hold_slack_ns,0.007725
knutsford_qm,max_delays_ns,1.111
knutsford_qm,period_ns,1.111
knutsford_qm,power_mw,92.8485
knutsford_qm,setup_slack_ns,0.061451
knutsford_qm,synth_cells,58526
knutsford_qm,timed_endpoints,58154
knutsford_qm,wire_length_um,607406
