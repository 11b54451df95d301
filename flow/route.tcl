source [file join [file dirname [info script]] settings.tcl]

load_stage cts {slow fast}
set block [ord::get_db_block]

# TRUNK WIRES
# The trunk's non-default rule travels in the database; its layers are given again.
set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { lappend trunk_nets [$net getName] }
}
if {![llength $trunk_nets]} { error "no net has the clock trunk's rule" }
set_net_routing -layers [join $trunk_layers -] $trunk_nets

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file [file join $build route congestion.rpt]

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin [expr {$setup_margin / 2}]
repair_timing -hold -hold_margin 0 -hold_missed_only
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
detailed_route -droute_end_iter $route_iterations -output_drc [file join $build route drc.rpt]

# REPAIR ON EXTRACTED WIRES
# Global routes foretell hold at the fast corner a few ps short, so hold is repaired again on the
# extracted wires, and the touched nets are routed again. The kit has no antenna rules.
set rules [file join $platform rcx_patterns.rules]
repair_routed_timing -hold_margin $hold_margin_route -hold_args -hold_missed_only -skip_antennas \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_end_iter $route_iterations -output_drc [file join $build route drc.rpt]]

# REPORTS
extract_parasitics -for_timing -ext_model_file $rules
foreach scene {func_slow shift_slow} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 5
}
foreach scene {func_fast shift_fast} {
    report_checks -path_delay min -scenes $scene -format end -group_path_count 5
}
report_worst_slack -max
report_worst_slack -min

save_stage route
