source [file join [file dirname [info script]] .. flow settings.tcl]

set stage $::env(TRUNK_STAGE)
read_db [stage_path $stage]
set block [ord::get_db_block]
puts "DATABASE [stage_path $stage]"
set dbu [$block getDbUnitsPerMicron]

proc um {value} { format %.1f [expr {double($value) / $::dbu}] }

proc at {inst} {
    lassign [$inst getLocation] x y
    return "[um $x] [um $y]"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc input_loads {net} {
    lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}

proc load_cells {net} {
    lsort -unique [lmap iterm [input_loads $net] { $iterm getInst }]
}

proc is_tree_cell {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc is_sink {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || ([$master isSequential] && ![is_gate $inst])}
}

# Routed length of a net by layer, in um, from its wire shapes. Vias are left out.
proc wire_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $lengths }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
    }
    return $lengths
}

proc add_lengths {total more} {
    dict for {layer length} $more { dict incr total $layer $length }
    return $total
}

proc format_lengths {lengths} {
    join [lmap layer [lsort [dict keys $lengths]] { format %s:%s $layer [um [dict get $lengths $layer]] }]
}

proc rule_name {net} {
    set rule [$net getNonDefaultRule]
    expr {$rule eq "NULL" ? "default" : [$rule getName]}
}

# Cells, levels, wires and rules of the tree below one net, down to the register and memory clock
# pins and the next clock gates.
proc tree {net} {
    set cells {}
    set levels {}
    set sinks 0
    set memories 0
    set gates 0
    set lengths {}
    set rules {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net depth
        set lengths [add_lengths $lengths [wire_lengths $net]]
        dict incr rules [rule_name $net]
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            if {[is_gate $inst]} {
                incr gates
            } elseif {[is_tree_cell $inst]} {
                dict incr cells [[$inst getMaster] getName]
                lappend nets [list [output_net $inst] [expr {$depth + 1}]]
            } elseif {[is_sink $inst]} {
                incr sinks
                if {[[$inst getMaster] isBlock]} { incr memories }
                lappend levels $depth
            }
        }
    }
    if {![llength $levels]} { set levels 0 }
    list cells $cells low [tcl::mathfunc::min {*}$levels] high [tcl::mathfunc::max {*}$levels] \
        sinks $sinks memories $memories gates $gates lengths $lengths rules $rules
}

proc print_tree {group tree} {
    set cells [dict get $tree cells]
    puts [format "TREE %s sinks %d memories %d levels %d %d buffers %d cells %s wires %s rules %s" $group \
              [dict get $tree sinks] [dict get $tree memories] [dict get $tree low] [dict get $tree high] \
              [tcl::mathop::+ 0 {*}[dict values $cells]] \
              [join [lmap cell [lsort [dict keys $cells]] { format %s:%d $cell [dict get $cells $cell] }] ,] \
              [format_lengths [dict get $tree lengths]] \
              [join [lmap rule [lsort [dict keys [dict get $tree rules]]] { format %s:%d $rule [dict get $tree rules $rule] }] ,]]
}

# ROOT
# From the clk_core pin through its pin buffer and the clock mux to the first spine buffer.
set port [$block findBTerm clk_core]
set box [[lindex [$port getBPins] 0] getBBox]
puts "ROOT pin clk_core [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
set net [$port getNet]
while {1} {
    set loads [load_cells $net]
    if {[llength $loads] != 1} { error "the clk_core root net [$net getName] has [llength $loads] loads" }
    set inst [lindex $loads 0]
    if {[string match clock_trunk_buffer_* [$inst getName]]} break
    set role [expr {[is_tree_cell $inst] ? "buffer" : "mux"}]
    puts "ROOT $role [$inst getName] [[$inst getMaster] getName] [at $inst]"
    if {$role eq "mux"} { set core_mux $inst }
    set net [output_net $inst]
}
if {![info exists core_mux]} { error "no clock mux between clk_core and the trunk" }

# SPINE
set spine {}
set index 0
while {[set inst [$block findInst clock_trunk_buffer_$index]] ne "NULL"} {
    set net [output_net $inst]
    dict set spine [$net getName] $index
    puts "SPINE $index [[$inst getMaster] getName] [at $inst] rule [rule_name $net] wires [format_lengths [wire_lengths $net]]"
    incr index
}
if {!$index} { error "no spine buffers named clock_trunk_buffer_*" }
foreach rule [$block getNonDefaultRules] {
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
        puts "RULE [$rule getName] [$layer getName] width [$layer_rule getWidth] spacing [$layer_rule getSpacing] default [$layer getWidth] [$layer getSpacing]"
    }
}

# TAPS
# A tap is a gate's clock pin or an always-on tap buffer. Delay buffers may stand between it and
# the spine. The gated branches (the register table and the data buffer's read side) have no enable
# register, and their lines give none.
set regions {payload assembler queue reporter}
set branches {table data_read}
proc tap_feed {pin} {
    set pads {}
    set net [$pin getNet]
    while {![dict exists $::spine [$net getName]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "[[$pin getInst] getName] is not fed from the spine" }
        lappend pads [[[$driver getInst] getMaster] getName]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    list [dict get $::spine [$net getName]] $pads
}

set enables {}
foreach inst [$block getInsts] {
    if {[regexp {^u_region_control\.enable_(\w+?)_q} [$inst getName] -> region]} { dict set enables $region $inst }
}
set found {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_gate $inst]} {
        if {![regexp {u_gate_(\w+)\.u_cell$} $name -> region] || $region ni [concat $regions $branches]} {
            error "clock gate $name is of no known group"
        }
        lappend found $region
        lassign [tap_feed [$inst findITerm CLK]] stretch pads
        if {$region in $branches} {
            set enable_at "- -"
            set distance -
        } else {
            if {![dict exists $enables $region]} { error "no enable register for the $region gate" }
            set enable [dict get $enables $region]
            lassign [$inst getLocation] x y
            lassign [$enable getLocation] enable_x enable_y
            set enable_at [at $enable]
            set distance [um [expr {abs($x - $enable_x) + abs($y - $enable_y)}]]
        }
        puts "GATE $region [[$inst getMaster] getName] [at $inst] spine $stretch pads [llength $pads] enable $enable_at distance $distance"
        print_tree $region [tree [output_net $inst]]
    } elseif {[regexp {^clock_tap_buffer_(\w+)$} $name -> group]} {
        lassign [tap_feed [$inst findITerm A]] stretch pads
        puts "TAP $group [[$inst getMaster] getName] [at $inst] spine $stretch pads [llength $pads] [join $pads ,]"
        print_tree $group [tree [output_net $inst]]
    }
}
if {[lsort $found] ne [lsort [concat $regions $branches]]} {
    error "clock gates of [lsort $found] found, where the block has those of [concat $regions $branches]"
}

# TRIGGER
# The trigger register opens the assembler, payload and queue gates. Its position and that of the
# trigger pins show how far the wake travels.
set trigger ""
foreach inst [$block getInsts] {
    if {[string match u_trigger_stage.taken_q* [$inst getName]]} { set trigger $inst }
}
if {$trigger eq ""} { error "no trigger register u_trigger_stage.taken_q" }
set box [[lindex [[$block findBTerm trig_valid] getBPins] 0] getBBox]
puts "TRIGGER [$trigger getName] [at $trigger] pin trig_valid [um [$box xMin]] [um [$box yMin]]"

# SCAN PATH
# Each clock mux selects scan_clk in scan mode. The gates' test-enable pins are followed back to
# scan_en through the buffers of its tree.
proc trace_back {pin} {
    set stages {}
    set net [$pin getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [is_tree_cell [$driver getInst]]} {
        lappend stages [[[$driver getInst] getMaster] getName]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set source [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : "logic"}]
    list $source [lreverse $stages]
}

foreach clock {clk_core clk_host clk_reg} {
    set net [[$block findBTerm $clock] getNet]
    while {[llength [set loads [load_cells $net]]] == 1 && [is_tree_cell [lindex $loads 0]]} {
        set net [output_net [lindex $loads 0]]
    }
    set mux [lindex $loads 0]
    set scan_stages ""
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [trace_back $iterm] source stages
        if {$source eq "scan_clk"} { set scan_stages [llength $stages] }
    }
    if {$scan_stages eq ""} { error "the $clock mux [$mux getName] has no scan_clk input" }
    puts "MUX $clock [$mux getName] [[$mux getMaster] getName] [at $mux] scan_clk through $scan_stages cells"
}
foreach inst [$block getInsts] {
    if {![regexp {u_gate_(\w+)\.u_cell$} [$inst getName] -> region]} continue
    lassign [trace_back [$inst findITerm SE]] source stages
    puts "TEST $region SE from $source through [llength $stages] cells [join $stages ,]"
}
puts "TRUNK QUERY END"
