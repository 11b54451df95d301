source [file join [file dirname [info script]] settings.tcl]

load_stage global_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_buffer {master_name} {
    return [regexp {^(BUF|INV|HB|CKINV)} $master_name]
}

# CLOCK TREES
# A flop's tree is the first cell ahead of its clock pin that is no buffer or inverter: a regional
# gate, a clock mux or a port. Flops of one tree shift together; a lockup latch joins two trees.
array set tree_of_net {}
proc clock_tree {net} {
    if {[info exists ::tree_of_net($net)]} { return $::tree_of_net($net) }
    set start $net
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set ports [lmap bterm [$net getBTerms] { $bterm getName }]
            set tree "port [join $ports]"
            break
        }
        set inst [$driver getInst]
        if {![is_buffer [[$inst getMaster] getName]]} {
            set tree [$inst getName]
            break
        }
        set net [[$inst getFirstInput] getNet]
    }
    set ::tree_of_net($start) $tree
    return $tree
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set clock [net_of $inst CLK]
    if {$clock eq "NULL"} { error "scan flop [$inst getName] has no clock" }
    lassign [$inst getLocation] x y
    lappend flops [list [clock_tree $clock] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} { error "only $flop_count scan flops for $scan_chains chains" }

# ORDER
# Trees are taken west to east by their centre, and the flops of a tree in a serpentine over bands
# of rows, so that neighbours in a chain are neighbours on the die.
set band_height 5.4
set trees {}
foreach flop $flops { dict lappend trees [lindex $flop 0] $flop }
set centres {}
dict for {tree members} $trees {
    set sum 0.0
    foreach flop $members { set sum [expr {$sum + [lindex $flop 1]}] }
    lappend centres [list $tree [expr {$sum / [llength $members]}]]
}
set order {}
foreach entry [lsort -real -index 1 $centres] {
    set keyed {}
    foreach flop [dict get $trees [lindex $entry 0]] {
        lassign $flop tree x y inst
        set band [expr {int(floor($y / $band_height))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst $tree]
    }
    foreach item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
        lappend order [lrange $item 2 3]
    }
}

# SYNCHRONISERS
# A synchroniser's first stage must drive its second stage and nothing else, in shift as in capture.
# The second stage is the one flop that the first reaches through buffers and inverters, and it is
# moved to follow the first in the order, on the same tree with no latch between them.
proc flop_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer [[$inst getMaster] getName]]} {
            lappend loads {*}[flop_loads [[$inst getFirstOutput] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set scanned {}
foreach item $order { dict set scanned [lindex $item 0] 1 }
set second_stage {}
foreach inst [$block getInsts] {
    if {![string match $synchroniser_first_stage [$inst getName]]} continue
    if {![dict exists $scanned $inst]} { error "synchroniser stage [$inst getName] is no scan flop" }
    set output [net_of $inst QN]
    set loads [expr {$output eq "NULL" ? {} : [flop_loads $output]}]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        error "[$inst getName] drives [llength $loads] pins, not the D pin of one flop"
    }
    set second [[lindex $loads 0] getInst]
    if {![dict exists $scanned $second]} { error "synchroniser stage [$second getName] is no scan flop" }
    if {[clock_tree [net_of $second CLK]] ne [clock_tree [net_of $inst CLK]]} {
        error "[$inst getName] and [$second getName] are on different clock trees"
    }
    dict set second_stage $inst $second
}

set follows {}
dict for {first second} $second_stage { dict set follows $second $first }
set paired {}
foreach item $order {
    lassign $item inst tree
    if {[dict exists $follows $inst]} continue
    lappend paired $item
    if {[dict exists $second_stage $inst]} { lappend paired [list [dict get $second_stage $inst] $tree] }
}
set order $paired

# CHAINS
# Equal lengths to within two flops: a cut that would fall between the stages of a synchroniser
# moves one flop on, so that no chain ends on a first stage.
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set left [expr {$scan_chains - $chain}]
    set end [expr {$start + ($flop_count - $start + $left - 1) / $left - 1}]
    if {[dict exists $second_stage [lindex $order $end 0]]} { incr end }
    lappend chains [lrange $order $start $end]
    set start [expr {$end + 1}]
}

# HEADS AND TAILS
# scan_in drives nothing in the RTL and scan_out is tied low behind its port buffer. The tie is
# cut where it enters the last buffer, which then carries the chain's last flop.
# Every scan port gets a buffer at its pin; inner_net is the buffer's side towards the chain.
proc port_buffer {bterm inner_net} {
    set block [ord::get_db_block]
    set index [regsub -all {[^0-9]} [$bterm getName] ""]
    set kind [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer_cell] "scan_${kind}_buffer_$index"]
    set outer_net [$bterm getNet]
    if {$outer_net eq "NULL"} {
        set outer_net [new_net "scan_${kind}_${index}_pin"]
        $bterm connect $outer_net
    }
    if {$kind eq "in"} {
        [$buffer findITerm A] connect $outer_net
        [$buffer findITerm Y] connect $inner_net
    } else {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm Y] connect $outer_net
    }
    lassign [$bterm getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # Timing repair would take it out again, as it does any buffer on a short net.
    $buffer setDoNotTouch 1
}

proc scan_in_net {index} {
    set bterm [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} { error "no port scan_in\[$index\]" }
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} { error "scan_in\[$index\] already drives logic" }
    set head [new_net "scan_in_${index}_buffered"]
    port_buffer $bterm $head
    return $head
}

proc scan_out_input {index} {
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    if {$bterm eq "NULL"} { error "no port scan_out\[$index\]" }
    set net [$bterm getNet]
    set sink $bterm
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            return $sink
        }
        if {![is_buffer $master]} { error "scan_out\[$index\] is driven by $master [$inst getName], not a tie" }
        set sink [$inst getFirstInput]
        set net [$sink getNet]
    }
    return $sink
}

# STITCH
set lockups 0
set report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set previous_net [scan_in_net $chain]
    set previous_tree ""
    set previous_inst ""
    set chain_lockups 0
    foreach member $members {
        lassign $member inst tree
        set data $previous_net
        if {$previous_tree ne "" && $tree ne $previous_tree} {
            set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_${chain}_$chain_lockups"]
            [$latch findITerm CLK] connect [net_of $previous_inst CLK]
            [$latch findITerm D] connect $previous_net
            set data [new_net "scan_lockup_${chain}_${chain_lockups}_q"]
            [$latch findITerm Q] connect $data
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            incr chain_lockups
        }
        [$inst findITerm SI] connect $data
        set previous_net [net_of $inst QN]
        if {$previous_net eq "NULL"} {
            set previous_net [new_net "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous_net
        }
        set previous_tree $tree
        set previous_inst $inst
    }
    set sink [scan_out_input $chain]
    # The port's own buffer, held at its pin since global placement, takes the chain's last flop.
    set held_buffer [string match *dbITerm $sink]
    if {$held_buffer} { [$sink getInst] setDoNotTouch 0 }
    $sink disconnect
    if {[$sink getObjectType] eq "dbBTerm"} {
        port_buffer $sink $previous_net
    } else {
        $sink connect $previous_net
        if {$held_buffer} { [$sink getInst] setDoNotTouch 1 }
    }
    incr lockups $chain_lockups
    lappend report [format "%2d %6d %3d %s %s" $chain [llength $members] $chain_lockups \
                        [[lindex $members 0 0] getName] [$previous_inst getName]]
}

# Ties and nets that only fed the scan outputs go.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
    }
}

foreach net [$block getNets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
        odb::dbNet_destroy $net
    }
}

file mkdir [file join $build scan_stitch]
set channel [open [file join $build scan_stitch chains.rpt] w]
puts $channel "chain flops lockups first last"
puts $channel [join $report \n]
close $channel
puts [format "Scan stitch: %d flops in %d chains, %d clock trees, %d lockup latches, %d synchronisers" \
          $flop_count $scan_chains [dict size $trees] $lockups [dict size $second_stage]]
puts [join $report \n]

save_stage scan_stitch
