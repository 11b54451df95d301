set design $::env(TOP)
set handoff $::env(HANDOFF_DIR)
set corner $::env(STA_CORNER)
set mode $::env(STA_MODE)
set view $::env(STA_VIEW)

# LIBRARIES
# The kit's buffers come first, for the driving cell that the constraints name and the time unit.
read_liberty $::env(STA_KIT_LIB)
# The model is the view's own unless another is named (shift mode has a model of its own).
set model [expr {[info exists ::env(STA_MODEL)] && $::env(STA_MODEL) ne "" ? $::env(STA_MODEL) : $view}]
read_liberty [file join $handoff ${model}_$corner.lib]

# TOP NETLIST
# A top that holds the block alone, with the block's ports as its own, taken from the port
# declarations of the hand-off netlist.
set channel [open [file join $handoff ${design}_logic.v]]
set ports {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend ports [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*wire\s} $line]} {
        break
    }
}
close $channel
if {![llength $ports]} { error "no port declarations in ${design}_logic.v" }

set top [file join $::env(STA_WORK) top_$mode.v]
set channel [open $top w]
puts $channel "module chip_top ([join [lmap port $ports { lindex $port 2 }] {, }]);"
foreach port $ports {
    lassign $port direction range name
    puts $channel "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
}
puts $channel "  $design u_block ([join [lmap port $ports { format ".%s(%s)" [lindex $port 2] [lindex $port 2] }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top
link_design chip_top

# CONSTRAINTS
read_sdc [file join $handoff ${view}_$mode.sdc]
puts "READ $mode constraints at $corner: [llength $ports] port declarations, model ${model}_$corner"

# PATHS THROUGH THE MODEL
# The constraints take -max from the SS arrival and -min from the FF one, so setup is reported at SS
# and hold at FF. At TT they are only read.
set side [dict get {SS max TT {} FF min} $corner]
if {$side ne ""} {
    report_checks -path_delay $side -group_path_count 3 -format end
    report_worst_slack -$side
}
