# deliberate test bug: the payload region's clock gate passes every edge of its input in the idle dump
lassign $argv folder
set gate u_region_control.u_gate_payload.u_cell

# GATE NETS
set channel [open [file join $folder netlist.v]]
set netlist [read $channel]
close $channel
if {![regexp "\\\\[string map {. \\.} $gate]\\s*\\((\[^;\]*)\\);" $netlist -> pins]} { error "no $gate in the netlist" }
regexp {\.GCLK\(([^)\s]+)\)} $pins -> gated
regexp {\.CLK\(([^)\s]+)\)} $pins -> clock

# DUMP HEADER
# The gated net takes the identifier code of the gate's input clock, so that the reader sees the
# clock's edges on both nets. Its own code stays declared under another name, since the reader
# refuses a code without a declaration.
set dump [file join $folder idle.vcd]
set source [open $dump]
fconfigure $source -translation binary
set header {}
while {[gets $source line] >= 0} {
    lappend header $line
    if {[string match {*$enddefinitions*} $line]} break
}
proc one_bit_var {line} {
    if {[regexp {^\$var\s+\S+\s+1\s+(\S+)\s+(\S+)\s+\$end} $line -> code name]} { return [list $name $code] }
    return {}
}
set codes [dict create]
foreach line $header {
    lassign [one_bit_var $line] name code
    if {$name in [list $gated $clock]} { dict set codes $name $code }
}
if {![dict exists $codes $gated] || ![dict exists $codes $clock]} { error "$gated or $clock is not in $dump" }
set header [lmap line $header {
    if {[lindex [one_bit_var $line] 0] eq $gated} {
        format "\$var wire 1 %s %s \$end\n\$var wire 1 %s %s_closed \$end" [dict get $codes $clock] $gated \
            [dict get $codes $gated] $gated
    } else {
        set line
    }
}]

set target [open $dump.new w]
fconfigure $target -translation binary
puts $target [join $header \n]
fcopy $source $target
close $source
close $target
file rename -force $dump.new $dump
puts "$gated follows $clock in $dump"
