source [file join [file dirname [info script]] .. flow settings.tcl]

# BLOCK AT ONE CORNER
# One session a corner and mode, on the corner's own parasitics, so that the figures are those that
# the block's constraints take their port budgets from at sign-off.
set corner $::env(ARRIVAL_CORNER)
set mode $::env(ARRIVAL_MODE)
if {$corner ni {SS TT FF}} { error "ARRIVAL_CORNER must be SS, TT or FF, not $corner" }
set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set spef [file join $build final ${design}_$corner.spef]
if {![file exists $spef]} { error "no parasitics at $spef" }
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(ARRIVAL_LIBS) { read_liberty $lib }
read_db [stage_path final]
read_spef $spef

# The block's own constraints, derates included, with the tree built.
set ::clock_tree_built 1
read_sdc $sdc

# MEAN ARRIVAL
set channel [open $::env(ARRIVAL_OUTPUT) w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set arrival [mean_clock_arrival $clock]
    if {$arrival <= 0} { error "$clock has no propagated arrival at its registers" }
    puts $channel [format "%s %s %s %.1f" $mode $corner $clock $arrival]
    puts [format "ARRIVAL %s %s %s %.1f ps" $mode $corner $clock $arrival]
}
close $channel
