source [file join [file dirname [info script]] settings.tcl]

load_stage place {slow fast}

# CLOCK TREE
set_wire_rc -clock -layer $cts_clock_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from each clock's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin_cts
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew -scenes func_slow
report_clock_skew -hold -scenes func_fast
foreach scene {func_slow shift_slow} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 5
}
foreach scene {func_fast shift_fast} {
    report_checks -path_delay min -scenes $scene -format end -group_path_count 5
}
report_tns
report_design_area

save_stage cts
