lassign $argv description netlist output
if {$output eq ""} { error "usage: scan_lengths.tcl CHAIN_DESCRIPTION NETLIST OUTPUT" }
set chains 16

# CHAIN DESCRIPTION
# Only the table of chains is read; the flop order below it is held to the build elsewhere.
set channel [open $description]
set lengths {}
set listed 0
set header 0
while {[gets $channel line] >= 0} {
    if {[regexp {^chain\s+scan_in\s+scan_out\s+flops\s+lockups\s+inversions\s+output\s*$} $line]} {
        set header 1
        continue
    }
    if {!$header} continue
    if {[string trim $line] eq ""} break
    if {![regexp {^(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(\d+)\s+(\d+)\s+(true|inverted)\s*$} $line \
              -> chain scan_in scan_out flops lockups inversions polarity]} {
        error "$description: unparsed line '$line'"
    }
    if {$scan_in != $chain || $scan_out != $chain} { error "$description: chain $chain runs from scan_in\[$scan_in\] to scan_out\[$scan_out\]" }
    if {[dict exists $lengths $chain]} { error "$description: chain $chain listed twice" }
    if {($inversions % 2) != ($polarity eq "inverted")} { error "$description: chain $chain has $inversions inversions but output $polarity" }
    # The testbench takes a chain's output to be inverted exactly when its length is odd.
    if {($flops % 2) != ($inversions % 2)} {
        error "$description: chain $chain has $flops flops and $inversions inversions, of another parity"
    }
    dict set lengths $chain $flops
    incr listed $flops
}
close $channel
if {!$header} { error "$description: no table of chains" }
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $lengths $chain]} { error "$description: chain $chain is missing" }
}
if {[dict size $lengths] != $chains} { error "$description: [dict size $lengths] chains, not $chains" }

# SCAN FLOPS IN THE NETLIST
# The chains must hold every scan flop of the netlist but the spare flops, or a flop left off them
# would go unseen.
set flops 0
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*SDF[HL]x\w+_ASAP7_75t_\w+\s+(\S+)\s*\(} $line -> instance] && ![string match spare_* $instance]} { incr flops }
}
close $channel
if {$flops != $listed} { error "the netlist has $flops scan flops and the chains $listed" }

set channel [open $output w]
dict for {chain flops} $lengths { puts $channel "+length$chain=$flops" }
close $channel
puts "$chains chains, $listed scan flops, [tcl::mathfunc::min {*}[dict values $lengths]] to\
      [tcl::mathfunc::max {*}[dict values $lengths]] a chain"
