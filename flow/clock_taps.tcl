# Tap delays of the clock trees, shared by the clock tree and ECO stages. A tap is the pin at which
# a group's own tree starts: a regional gate's clock pin, an always-on tap buffer's input, or the root
# buffer of the clk_host or clk_reg tree. Delay buffers named clock_pad_* stand in front of it.

proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "[$inst getName] drives nothing"
}

proc is_tree_cell {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_pad {inst} {
    string match clock_pad_* [$inst getName]
}

# Every register and memory clock pin below a net, through the buffers of its tree.
proc tree_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [tree_loads $net] {
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} {
                lappend nets [tree_output $inst]
            } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc late_arrival {iterm clock} {
    with_output_to_variable text {report_arrival -scene func_slow -digits 3 [sta::db_to_sta_pin $iterm]}
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        error "no $clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $late
}

# Names of the trunk's nets and cells, which carry the trunk's routing rule or its buffers' names.
proc trunk_objects {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { lappend names [$net getName] }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_(trunk|tap)_buffer_} [$inst getName]]} { lappend names [$inst getName] }
    }
    return $names
}

# {name {clock pin}} of every tap, found from the clock pins.
proc clock_taps {} {
    set block [ord::get_db_block]
    set taps {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {u_gate_(\w+)\.u_cell$} $name -> region]} {
            dict set taps $region [list clk_core [$inst findITerm CLK]]
        } elseif {[regexp {^clock_tap_buffer_(\w+)$} $name -> group]} {
            dict set taps $group [list clk_core [$inst findITerm A]]
        }
    }
    foreach port {clk_host clk_reg} {
        set net [[$block findBTerm $port] getNet]
        while {[llength [set loads [tree_loads $net]]] == 1 && [is_tree_cell [[lindex $loads 0] getInst]]} {
            set inst [[lindex $loads 0] getInst]
            if {![string match clock_pin_buffer_* [$inst getName]] && ![is_pad $inst]} break
            set net [tree_output $inst]
        }
        set mux [lindex $loads 0]
        set net [tree_output [$mux getInst]]
        while {[llength [set loads [tree_loads $net]]] == 1 && [is_pad [[lindex $loads 0] getInst]]} {
            set net [tree_output [[lindex $loads 0] getInst]]
        }
        if {[llength $loads] != 1} { error "the $port mux drives [llength $loads] cells, not the root of its tree" }
        dict set taps $port [list $port [lindex $loads 0]]
    }
    return $taps
}

# The delay buffers in front of a tap pin, nearest first.
proc tap_pads {pin} {
    set pads {}
    set driver [[$pin getNet] getFirstOutput]
    while {$driver ne "NULL" && [is_pad [$driver getInst]]} {
        lappend pads [$driver getInst]
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    return $pads
}

# Takes out every delay buffer and returns their number.
proc strip_taps {} {
    set stripped {}
    dict for {name tap} [clock_taps] {
        foreach pad [tap_pads [lindex $tap 1]] {
            unset_dont_touch [$pad getName]
            lappend stripped [$pad getName]
        }
    }
    if {[llength $stripped]} { remove_buffers $stripped }
    return [llength $stripped]
}

# Takes out every delay buffer, then brings each group's mean arrival at the slow corner up to the
# latest one by buffers in front of its tap. Each buffer takes the size, among the pad cell and the
# trims, that brings the mean nearest, and is kept only if it brings the mean nearer. A group's mean
# moves with the arrival at its tap, so only the tap pin is timed again after each change.
# Returns the tap report.
proc balance_taps {pad_cell trims tolerance} {
    set stripped [strip_taps]
    set taps [clock_taps]

    set means {}
    set offsets {}
    dict for {name tap} $taps {
        lassign $tap clock pin
        set times [lmap iterm [tree_sinks [tree_output [$pin getInst]]] { late_arrival $iterm $clock }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set means $name $mean
        dict set offsets $name [expr {$mean - [late_arrival $pin $clock]}]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]

    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lines {}
    set count 0
    dict for {name tap} $taps {
        lassign $tap clock pin
        set offset [dict get $offsets $name]
        set at [lmap value [[$pin getInst] getLocation] { expr {double($value) / $dbu} }]
        set pads 0
        while {[set short [expr {$target - [late_arrival $pin $clock] - $offset}]] > $tolerance} {
            set pad [insert_buffer -buffer_cell $pad_cell -load_pins [list [sta::db_to_sta_pin $pin]] \
                         -location $at -buffer_name clock_pad_$name -net_name clock_pad_${name}_net]
            set pad [get_name $pad]
            set best $pad_cell
            set nearest [expr {abs($target - [late_arrival $pin $clock] - $offset)}]
            foreach cell $trims {
                replace_cell $pad $cell
                set miss [expr {abs($target - [late_arrival $pin $clock] - $offset)}]
                if {$miss < $nearest} {
                    set best $cell
                    set nearest $miss
                }
            }
            replace_cell $pad $best
            if {$nearest >= $short} {
                remove_buffers [list $pad]
                break
            }
            incr pads
        }
        set pads_in_front [tap_pads $pin]
        foreach pad $pads_in_front { set_dont_touch [$pad getName] }
        incr count $pads
        lappend lines [format "Tap %-12s mean %6.1f ps, %2d delay buffers, %6.1f ps" $name \
                           [dict get $means $name] $pads [expr {[late_arrival $pin $clock] + $offset}]]
    }
    lappend lines [format "Tap delays: target %.1f ps, %d delay buffers, %d taken out first" \
                       $target $count $stripped]
    return $lines
}
