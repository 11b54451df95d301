lassign $argv chain_list netlist output
if {$output eq ""} { error "usage: scan_lengths.tcl CHAIN_LIST NETLIST OUTPUT" }
set chains 16

# CHAIN LIST
set channel [open $chain_list]
set header [gets $channel]
if {![string match "chain flops lockups first last*" $header]} { error "$chain_list: unknown header '$header'" }
set lengths {}
set listed 0
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(\d+)\s+(\d+)\s+(\d+)\s+\S+\s+\S+\s*$} $line -> chain flops lockups]} {
        error "$chain_list: unparsed line '$line'"
    }
    if {[dict exists $lengths $chain]} { error "$chain_list: chain $chain listed twice" }
    dict set lengths $chain $flops
    incr listed $flops
}
close $channel
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $lengths $chain]} { error "$chain_list: chain $chain is missing" }
}
if {[dict size $lengths] != $chains} { error "$chain_list: [dict size $lengths] chains, not $chains" }

# SCAN FLOPS IN THE NETLIST
# The chains must hold every scan flop of the netlist, or a flop left off them would go unseen.
set flops 0
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*SDF[HL]x\w+_ASAP7_75t_\w+\s+\S+\s*\(} $line]} { incr flops }
}
close $channel
if {$flops != $listed} { error "the netlist has $flops scan flops and the chains $listed" }

set channel [open $output w]
dict for {chain flops} $lengths { puts $channel "+length$chain=$flops" }
close $channel
puts "$chains chains, $listed scan flops, [tcl::mathfunc::min {*}[dict values $lengths]] to\
      [tcl::mathfunc::max {*}[dict values $lengths]] a chain"
