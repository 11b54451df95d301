source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def [stage_path final def]

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so the extractor would take every via as a
# short. These are the platform's values in ohms per cut, with V9 as V8.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# The kit has one set of rules, so the SS, TT and FF files hold the same extraction.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
set spef [file join $build final ${design}_SS.spef]
write_spef $spef

# The header's date goes, so that a rebuild writes the same file
exec sed -i {1,20s/^\*DATE .*/*DATE "none"/} $spef
foreach corner {TT FF} {
    file copy -force $spef [file join $build final ${design}_$corner.spef]
}
