lassign $argv netlist output
set model_files [lrange $argv 2 end]
if {$output eq "" || ![llength $model_files]} {
    error "usage: cell_flavours.tcl NETLIST OUTPUT MODEL..."
}

# CELLS IN THE NETLIST
set used {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\w+)_ASAP7_75t_(L|SL)\s+\S+\s*\(} $line -> base flavour]} {
        dict set used ${base}_ASAP7_75t_$flavour $base
    }
}
close $channel

# PINS OF THE RVT MODELS
set pins {}
foreach file $model_files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach body [split [string map {endmodule \x01} $text] \x01] {
        if {![regexp {\nmodule\s+(\w+)_ASAP7_75t_R\s*\(} $body -> name]} continue
        set declared {}
        foreach {match direction names} [regexp -all -inline -line {^\s*(input|output)\s+([^;]+);} $body] {
            foreach pin [regexp -all -inline {\w+} $names] { lappend declared $direction $pin }
        }
        dict set pins $name $declared
    }
}

# WRAPPERS
# The kit's simulation models cover the RVT cells only. Every LVT and SLVT cell of the netlist gets a
# module that holds its RVT twin, which has the same function and pins.
set channel [open $output w]
puts $channel "`timescale 1ns/10ps"
set missing {}
foreach cell [lsort [dict keys $used]] {
    set base [dict get $used $cell]
    if {![dict exists $pins $base]} {
        lappend missing $cell
        continue
    }
    set ports {}
    set connections {}
    foreach {direction pin} [dict get $pins $base] {
        lappend ports $pin
        lappend connections .$pin\($pin\)
    }
    puts $channel "module $cell ([join $ports {, }]);"
    foreach {direction pin} [dict get $pins $base] { puts $channel "  $direction $pin;" }
    puts $channel "  ${base}_ASAP7_75t_R rvt ([join $connections {, }]);"
    puts $channel "endmodule"
}
close $channel

if {[llength $missing]} {
    error "no RVT model for [join $missing {, }]"
}
puts "[dict size $used] LVT and SLVT cells mapped to their RVT models"
