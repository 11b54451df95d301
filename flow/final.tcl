source [file join [file dirname [info script]] settings.tcl]

load_stage eco {slow fast}

# FILL
filler_placement {FILLER* DECAP*}
global_connect
check_placement

# DATABASE AND DEF
# Both are written ahead of extraction, which would drop the router's patches.
save_stage final

# EXTRACTION
# The kit gives M8 and M9 no resistance; these are its extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [stage_path final spef]
read_spef [stage_path final spef]

# REPORTS
foreach scene {func_slow shift_slow} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 5
}
foreach scene {func_fast shift_fast} {
    report_checks -path_delay min -scenes $scene -format end -group_path_count 5
}
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_skew -scenes func_slow
report_clock_skew -hold -scenes func_fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
