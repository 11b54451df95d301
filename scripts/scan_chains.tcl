lassign $argv chain_list netlist output
if {$output eq ""} { error "usage: scan_chains.tcl CHAIN_LIST NETLIST OUTPUT" }
set chains 16

proc is_buffer {cell} { regexp {^(BUF|HB)} $cell }
proc is_inverter {cell} { regexp {^(INV|CKINV)} $cell }
proc plain {name} { string map {\\ ""} [string trim $name] }

# CHAIN LIST
set channel [open $chain_list]
set header [gets $channel]
if {![string match "chain flops lockups first last*" $header]} { error "$chain_list: unknown header '$header'" }
set listed {}
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> chain flops lockups first last]} {
        error "$chain_list: unparsed line '$line'"
    }
    if {[dict exists $listed $chain]} { error "$chain_list: chain $chain listed twice" }
    dict set listed $chain [list $flops $lockups [plain $first] [plain $last]]
}
close $channel
if {[dict size $listed] != $chains} { error "$chain_list: [dict size $listed] chains, not $chains" }

# NETLIST
# Every output pin of a cell is recorded as its net's driver.
set outputs {Y Q QN GCLK CON SN H L}
set channel [open $netlist]
set instance ""
set scan_flops {}
set spare_flops {}
while {[gets $channel line] >= 0} {
    if {$instance eq ""} {
        if {![regexp {^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*)$} $line -> cell instance line]} continue
        set instance [plain $instance]
        set cell [regsub {_ASAP7_75t_\w+$} $cell ""]
        set cell_of($instance) $cell
        if {[string match SDF* $cell]} {
            if {[string match spare_* $instance]} { lappend spare_flops $instance } else { lappend scan_flops $instance }
        }
    }
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $line] {
        set net [plain $net]
        if {$pin in $outputs} {
            if {[info exists driver($net)]} { error "$netlist: net $net has two drivers" }
            set driver($net) [list $instance $pin]
        } else {
            set input($instance,$pin) $net
            lappend inputs_of($instance) $net
        }
    }
    if {[regexp {\);\s*$} $line]} { set instance "" }
}
close $channel

# CLOCK TREES
# A tree is named by its regional gate, or by the functional clock of the domain mux that drives it.
proc through_buffers {net} {
    while {[info exists ::driver($net)]} {
        set inst [lindex $::driver($net) 0]
        set cell $::cell_of($inst)
        if {![is_buffer $cell] && ![is_inverter $cell]} { return [list $inst $net] }
        set net $::input($inst,A)
    }
    return [list "" $net]
}

proc clock_tree {net} {
    lassign [through_buffers $net] root net
    if {$root eq ""} { return $net }
    if {[info exists ::tree_of($root)]} { return $::tree_of($root) }
    if {[string match ICG* $::cell_of($root)]} { return [set ::tree_of($root) $root] }
    foreach input $::inputs_of($root) {
        lassign [through_buffers $input] source port
        if {$source eq "" && [string match clk_* $port]} { return [set ::tree_of($root) "$port mux"] }
    }
    error "clock tree at $root has neither a gate nor a functional clock"
}

# TRACE
# Each chain is walked back from its scan output to its scan input, through buffers, inverters,
# lockup latches and scan flops, so that every cell between the two ports is seen.
set on_chain {}
set described {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net "scan_out\[$chain\]"
    set elements {}
    set run 0
    set odd_runs 0
    while {1} {
        if {$net eq "scan_in\[$chain\]"} break
        if {![info exists driver($net)]} { error "chain $chain: net $net has no driver and is not scan_in\[$chain\]" }
        lassign $driver($net) inst pin
        set cell $cell_of($inst)
        if {[is_buffer $cell]} {
            set net $input($inst,A)
            continue
        }
        if {[is_inverter $cell]} {
            incr run
            set net $input($inst,A)
            continue
        }
        incr odd_runs [expr {$run % 2}]
        set run 0
        if {[string match SDF* $cell] && $pin eq "QN"} {
            if {[dict exists $on_chain $inst]} { error "chain $chain: $inst is already on chain [dict get $on_chain $inst]" }
            dict set on_chain $inst $chain
            lappend elements [list flop $inst [clock_tree $input($inst,CLK)]]
            set net $input($inst,SI)
        } elseif {[string match DLL* $cell] && $pin eq "Q"} {
            lappend elements [list lockup $inst [clock_tree $input($inst,CLK)]]
            set net $input($inst,D)
        } else {
            error "chain $chain: $net is driven by $cell $inst ($pin), which no chain may pass"
        }
    }
    incr odd_runs [expr {$run % 2}]
    set elements [lreverse $elements]

    set flops 0
    set lockups 0
    foreach element $elements {
        if {[lindex $element 0] eq "flop"} { incr flops } else { incr lockups }
    }
    lassign [dict get $listed $chain] listed_flops listed_lockups first last
    set flop_names {}
    foreach element $elements {
        if {[lindex $element 0] eq "flop"} { lappend flop_names [lindex $element 1] }
    }
    if {$flops != $listed_flops || $lockups != $listed_lockups} {
        error "chain $chain: the netlist has $flops flops and $lockups lockup latches, the chain list $listed_flops and $listed_lockups"
    }
    if {[lindex $flop_names 0] ne $first || [lindex $flop_names end] ne $last} {
        error "chain $chain: the netlist runs from [lindex $flop_names 0] to [lindex $flop_names end], the chain list from $first to $last"
    }
    dict set described $chain [list $flops $lockups [expr {$flops + $odd_runs}] $elements]
}

foreach inst $scan_flops {
    if {![dict exists $on_chain $inst]} { error "scan flop $inst is on no chain" }
}

# SPARE FLOPS
# Spare flops stay off the chains until a change uses one, with the scan inputs and data tied low.
foreach inst $spare_flops {
    if {[dict exists $on_chain $inst]} { error "spare flop $inst is on chain [dict get $on_chain $inst]" }
    foreach pin {D SI SE} {
        set net $input($inst,$pin)
        if {![info exists driver($net)] || ![string match TIELO* $cell_of([lindex $driver($net) 0])]} {
            error "spare flop $inst has $pin on $net, which no low tie drives"
        }
    }
}

# DESCRIPTION
# Every flop hands on QN and counts as one inversion. Timing repair places inverters in pairs, which
# change from stage to stage, so only an odd run of inverters between two cells of the chain counts.
# scan_out shows scan_in of as many cycles before as the chain has flops, inverted when the count is odd.
set channel [open $output w]
puts $channel "# Generated by scripts/scan_chains.tcl (make scan_chains) from the stitch stage's chain list and the netlist."
puts $channel "# Shift with scan_mode and scan_en high, on the rising edge of scan_clk."
puts $channel ""
puts $channel [format "%-5s  %-11s  %-12s  %5s  %7s  %10s  %s" chain scan_in scan_out flops lockups inversions output]
dict for {chain entry} $described {
    lassign $entry flops lockups inversions elements
    puts $channel [format "%-5d  %-11s  %-12s  %5d  %7d  %10d  %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
                       $flops $lockups $inversions [expr {$inversions % 2 ? "inverted" : "true"}]]
}
dict for {chain entry} $described {
    lassign $entry flops lockups inversions elements
    puts $channel ""
    puts $channel "chain $chain"
    set position 0
    foreach element $elements next [lrange $elements 1 end] {
        lassign $element kind inst tree
        if {$kind eq "flop"} {
            incr position
            puts $channel "  [format %4d $position]  $inst"
        } else {
            puts $channel "  lockup  $inst  after flop $position, from $tree to [lindex $next 2]"
        }
    }
}
close $channel

set lengths [lmap {chain entry} $described { lindex $entry 0 }]
puts "$chains chains, [dict size $on_chain] scan flops, [tcl::mathfunc::min {*}$lengths] to\
      [tcl::mathfunc::max {*}$lengths] a chain, [tcl::mathop::+ {*}[lmap {chain entry} $described { lindex $entry 1 }]] lockup latches,\
      [llength $spare_flops] spare flops off the chains"
