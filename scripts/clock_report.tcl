source [file join [file dirname [info script]] .. flow settings.tcl]

# TARGETS
# The specification's clk_core targets at the slow corner, for registers and memory clock pins
# within each region and across all of them. Either can be given in ps for a trial.
set insertion_limit 350
set skew_limit 80
if {[info exists ::env(CLOCK_INSERTION_PS)]} { set insertion_limit $::env(CLOCK_INSERTION_PS) }
if {[info exists ::env(CLOCK_SKEW_PS)]} { set skew_limit $::env(CLOCK_SKEW_PS) }

set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
if {$corner ni {SS TT FF}} { error "CLOCK_CORNER must be SS, TT or FF, not $corner" }
# The placed block with its tree (CLOCK_ESTIMATE=1) has no parasitics yet. Its wires are estimated
# from the placement as the clock tree stage estimates them, for a first figure before routing.
set estimated [expr {[info exists ::env(CLOCK_ESTIMATE)] && [string is true -strict $::env(CLOCK_ESTIMATE)]}]
set spef [file join $build $stage ${design}_$corner.spef]
if {!$estimated && ![file exists $spef]} { error "no parasitics at $spef" }

# BLOCK AT ONE CORNER
# Each corner is read in a session of its own, so the memories' single view serves every corner.
set libraries $::env(CLOCK_LIBS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $libraries { read_liberty $lib }
read_db [stage_path $stage]
set clock_tree_built 1
set scene func_$corner
set_mode func
define_scene $scene -mode func -liberty $libraries
if {$estimated} {
    source [file join $platform setRC.tcl]
    set_wire_rc -clock -layer $cts_clock_layer
}
read_sdc -mode func $::env(FUNC_SDC)
if {$estimated} {
    estimate_parasitics -placement
    set parasitics "estimated parasitics"
} else {
    read_spef $spef
    set parasitics [file tail $spef]
}
set block [ord::get_db_block]

# SINKS
# The clock network is followed from each clock pin through buffers, inverters, the clock mux and
# the gates to the register and memory clock pins. A sink belongs to the group of the last gate on
# its way (u_gate_GROUP.u_cell), or to the always-on branch. Besides the four regions, the register
# table and the data buffer's read side are gated branches of their own. The scan lockup latches are
# kept apart, because they open on the falling edge and pass data only in shift.
set core_group_names {payload assembler queue reporter table data_read always_on}
proc group_sinks {port} {
    set found {}
    set net [[$::block findBTerm $port] getNet]
    set queue [list [list $net always_on]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net group
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set next $group
            if {[string match {D[HL]L*} [$master getName]]} {
                dict lappend found lockup $iterm
                continue
            }
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                dict lappend found $group $iterm
                continue
            }
            if {[string match ICG* [$master getName]]} {
                if {![regexp {u_gate_(\w+)\.} [$inst getName] -> next]} { set next [$inst getName] }
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $next]
                }
            }
        }
    }
    return $found
}

# The clocks have the default waveform, so a falling edge leaves the source half a period late.
proc arrival {iterm clock {edge rise}} {
    with_output_to_variable text {report_arrival -scene $::scene -digits 3 [sta::db_to_sta_pin $iterm]}
    set pattern [expr {$edge eq "rise" ? "\\($clock \\^\\) r" : "\\($clock v\\) r \\S+ f"}]
    if {![regexp "$pattern \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        error "no $edge $clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {$edge eq "fall"} { set late [expr {$late - [get_property [get_clocks $clock] period] / 2.0}] }
    return $late
}

# TABLE
# Insertion delay is the late arrival of the rising edge at each clock pin, from the clock's source.
# The lockup latches are listed at their falling edge and are not judged.
set failures 0
set rows {}
proc row {clock group iterms {edge rise}} {
    set times {}
    set memories 0
    foreach iterm $iterms {
        lappend times [arrival $iterm $clock $edge]
        if {[[[$iterm getInst] getMaster] isBlock]} { incr memories }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-9s %-10s %6d %8d %7.1f %7.1f %7.1f %7.1f" $clock $group [llength $times] $memories \
              $mean $low $high [expr {$high - $low}]]
    return [list $high [expr {$high - $low}]]
}

puts "Clock insertion delay and skew in ps, $scene, [stage_path $stage] with $parasitics"
puts [format "%-9s %-10s %6s %8s %7s %7s %7s %7s" clock group sinks memories mean min max skew]
set core_groups [group_sinks clk_core]
set latches {}
if {[dict exists $core_groups lockup]} {
    set latches [dict get $core_groups lockup]
    dict unset core_groups lockup
}
foreach group [dict keys $core_groups] {
    if {$group ni $core_group_names} { error "clk_core reaches sinks of an unknown group $group" }
}
set all {}
foreach group $core_group_names {
    if {![dict exists $core_groups $group]} { error "clk_core reaches no $group sink" }
    set iterms [dict get $core_groups $group]
    lappend all {*}$iterms
    dict set rows $group [row clk_core $group $iterms]
}
dict set rows all [row clk_core all $all]
if {[llength $latches]} { row clk_core lockup $latches fall }
foreach clock {clk_host clk_reg} {
    set groups [group_sinks $clock]
    row $clock all [join [dict values [dict remove $groups lockup]]]
    if {[dict exists $groups lockup]} { row $clock lockup [dict get $groups lockup] fall }
}

# VERDICT
if {$corner ne "SS"} {
    puts "Targets apply at SS; nothing is judged at $corner."
    exit 0
}
dict for {group row} $rows {
    lassign $row high skew
    if {$high > $insertion_limit} {
        puts [format "FAIL clk_core %s insertion delay %.1f ps over %s ps" $group $high $insertion_limit]
        incr failures
    }
    if {$skew > $skew_limit} {
        puts [format "FAIL clk_core %s skew %.1f ps over %s ps" $group $skew $skew_limit]
        incr failures
    }
}
if {$failures} {
    puts "$failures clock targets missed"
    exit 1
}
puts "clk_core meets insertion delay $insertion_limit ps and skew $skew_limit ps in every region and across them"
