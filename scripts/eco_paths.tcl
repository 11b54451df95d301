source [file join [file dirname [info script]] .. flow settings.tcl]

# DATABASE
# The same extraction as the ECO stage's own look at timing, so that the start and the changed layout
# compare on one footing.
read_kit {slow fast}
read_db $::env(ECO_PATHS_DB)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]

# PINS THAT THE EDIT LIST MOVES
set moved {}
set channel [open $::env(ECO_EDITS)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*connect\s+(\S+/[^/\s]+)\s} $line -> pin]} { lappend moved $pin }
}
close $channel
if {![llength $moved]} { error "$::env(ECO_EDITS) moves no pin" }

# WORST SLACK THROUGH EACH
# On the start layout a moved pin still sits on its old net, so the two tables give the path that the
# pin took before and after the change.
puts "Worst slack through the moved pins, [file tail [file dirname [file dirname $::env(ECO_PATHS_DB)]]]/[file tail [file dirname $::env(ECO_PATHS_DB)]]"
puts [format "%-12s %-12s %-46s %11s %11s" pin net endpoint "setup (ps)" "hold (ps)"]
foreach name $moved {
    set pin [get_pins $name]
    if {![llength $pin]} { error "no pin $name" }
    set late [find_timing_paths -through $pin -path_delay max -scenes func_slow]
    set early [find_timing_paths -through $pin -path_delay min -scenes func_fast]
    if {![llength $late] || ![llength $early]} { error "no timed path through $name" }
    puts [format "%-12s %-12s %-46s %11.2f %11.2f" $name [get_full_name [get_nets -of_objects $pin]] \
        [get_full_name [get_property $late endpoint]] [get_property $late slack] [get_property $early slack]]
}
