source [file join [file dirname [info script]] settings.tcl]

load_stage cts {slow fast}

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file [file join $build route congestion.rpt]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_timing -setup -setup_margin [expr {$setup_margin / 2}]
repair_timing -hold -hold_margin $hold_margin_cts
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -droute_end_iter $route_iterations -output_drc [file join $build route drc.rpt]

# REPORTS
extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
foreach scene {func_slow shift_slow} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 5
}
foreach scene {func_fast shift_fast} {
    report_checks -path_delay min -scenes $scene -format end -group_path_count 5
}

save_stage route
