source [file join [file dirname [info script]] settings.tcl]

# KIT AT ONE CORNER
# Each corner is written in a session of its own, because with several corners loaded the fast view
# takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }

# ROUTED BLOCK
# The parasitics are the corner's hand-off file, extracted as the sign-off extracts them.
read_db [stage_path final]
read_spef [file join $build final ${design}_$corner.spef]

# CONSTRAINTS
# Functional mode without the inputs' driving cell, which write_timing_model would add to every
# arc, and without the on-chip variation derates, which the top applies to the model's arcs itself.
set ::clock_tree_built 1
set views [file join $build views]
file mkdir $views
set name $::env(VIEW_NAME)
set channel [open $::env(VIEW_SDC)]
set lines [split [read $channel] \n]
close $channel
set sdc [file join $views model_${name}_$corner.sdc]
set channel [open $sdc w]
foreach line $lines {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate)\s} $line]} continue
    puts $channel $line
}
close $channel
read_sdc $sdc

# TIMING MODEL
write_timing_model -library_name ${name}_$corner [file join $views ${name}_$corner.lib]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# ABSTRACT
# The abstract does not depend on the corner and is written once.
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
