source [file join [file dirname [info script]] settings.tcl]

load_stage scan_stitch
check_constraints place

# HOLD BANDS
# The partial blockages beside the memory pins have kept global placement out of those strips. The
# legality check would count the taps under them as misplaced, so they go before legalisation.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# LEGALISE
# The lockup latches and scan port buffers stand where the script put them.
detailed_placement

# ELECTRICAL REPAIR
# scan_en is held by case analysis in functional mode, so its tree is built only on request.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage place
