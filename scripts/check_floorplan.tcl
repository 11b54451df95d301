source [file join [file dirname [info script]] .. flow settings.tcl]

set stage $::env(CHECK_STAGE)
load_stage $stage
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "Case: $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok name text} {
    puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} { incr ::failures }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# TARGETS
# The specification's floor plan and scan targets, against which the flow's settings are held too.
set target_utilization 0.54
set target_aspect 1.6
set target_chains 16
set target_balance 0.10
set target_top_layer M7
# The outline is kept at release 1.0's, which the 900 MHz netlist gave at 54% after rounding up to
# whole row pairs and to the macro grid. The netlist of each later synthesis reads within a point of
# that on the same core, either way.
set utilization_tolerance 0.01
set aspect_tolerance 0.02

# SETTINGS
result [expr {$core_utilization == $target_utilization}] settings_utilization "flow sets $core_utilization"
result [expr {[lindex $core_size 0] == 264.816 && [lindex $core_size 1] == 166.320}] settings_core \
    "flow sets a core of [join $core_size { x }] um, release 1.0's is 264.816 x 166.320 um"
result [expr {$core_aspect == $target_aspect}] settings_aspect "flow sets $core_aspect"
result [expr {$scan_chains == $target_chains}] settings_chains "flow sets $scan_chains"
result [expr {$scan_balance <= $target_balance}] settings_balance "flow sets $scan_balance"
set top_signal [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
result [expr {$top_signal eq $target_top_layer && $top_clock eq $target_top_layer}] settings_layers \
    "signals $signal_layers, clocks $clock_layers"

# OUTLINE
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] aspect \
    [format "core %.2f x %.2f um, %.3f" $core_width $core_height $aspect]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$stage eq "floorplan"} {
    result [expr {$utilization <= $target_utilization + $utilization_tolerance && $utilization >= $target_utilization - $utilization_tolerance}] \
        utilization [format "%.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]
} else {
    puts [format "INFO utilization           %.1f%% at $stage" [expr {100 * $utilization}]]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result [expr {[llength $macros] == 16}] macro_count "[llength $macros] memories"
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} { lappend bad "$name [$inst getOrient]" }
    if {![$inst isFixed]} { lappend bad "$name not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "$name outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend bad "$name overlaps [$other getName]"
        }
    }
}
result [expr {![llength $bad]}] macro_legal [expr {[llength $bad] ? [join $bad {; }] : "R0 or MY, fixed, inside the core, no overlap"}]

# Pins face a channel: each MY macro has an R0 macro to its east across a channel of 10 to 14 um,
# or open logic area; no pin edge abuts another macro.
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set pin_x [$box xMax]
        set look [list $pin_x [expr {$pin_x + 10 * $dbu}]]
    } else {
        set pin_x [$box xMin]
        set look [list [expr {$pin_x - 10 * $dbu}] $pin_x]
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
        if {[$obox xMax] > [lindex $look 0] && [$obox xMin] < [lindex $look 1]} {
            lappend bad "[$inst getName] pins blocked by [$other getName]"
        }
    }
}
result [expr {![llength $bad]}] macro_pin_channels [expr {[llength $bad] ? [join $bad {; }] : "every pin edge has 10 um of channel"}]

# South row of payload banks
set banks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend banks $inst }
}
set bad {}
foreach inst $banks {
    if {[$inst getBBox] ne "" && [[$inst getBBox] yMin] != [$core yMin]} { lappend bad "[$inst getName] not on the south edge" }
}
set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
foreach {west east} $by_x {
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" || $channel < 10 || $channel > 14} {
        lappend bad [format "%s|%s channel %.1f um" [$west getName] [$east getName] $channel]
    }
}
result [expr {[llength $banks] == 8 && ![llength $bad]}] payload_row \
    [expr {[llength $bad] ? [join $bad {; }] : "8 banks in 4 facing pairs on the south edge"}]

# KEEP-OUTS
# No row runs within the halo of a macro, and before legalisation each pin edge has its hold band.
set bad 0
foreach row [$block getRows] {
    set rbox [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu) - 1}]
        if {[$rbox xMax] > [$box xMin] - $halo && [$rbox xMin] < [$box xMax] + $halo &&
            [$rbox yMax] > [$box yMin] - $halo && [$rbox yMin] < [$box yMax] + $halo} {
            incr bad
        }
    }
}
result [expr {!$bad}] macro_halo "$bad rows inside a $macro_halo um halo"
if {$stage ne "place"} {
    set bands 0
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0} { incr bands }
    }
    result [expr {$bands == [llength $macros]}] hold_bands "$bands partial blockages for [llength $macros] pin edges"
}

# PINS
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [lindex [$bterm getBPins] 0]
    if {$box eq ""} { return unplaced }
    set box [$box getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set sides {
    clk_ west rst_ west host_ west trig_ west ba_ west
    amp_ east rpt_ east
    reg_ north
    scan_ south
}
set bad {}
set layer_bad {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    dict for {prefix side} $sides {
        if {[string match $prefix* $name]} { set want $side }
    }
    set side [pin_side $bterm]
    if {$want eq "" || $side ne $want} { lappend bad "$name $side" }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { lappend layer_bad $name }
        }
    }
}
result [expr {![llength $bad]}] pin_sides [expr {[llength $bad] ? [join [lrange $bad 0 9] {; }] : "every port on its prefix's edge"}]
result [expr {![llength $layer_bad]}] pin_layers [expr {[llength $layer_bad] ? [join [lrange $layer_bad 0 9]] : "signal pins on M7 or below"}]

set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set die [$block getDieArea]
set offset [um [expr {[[$clock_pin getBBox] yCenter] - [$die yCenter]}]]
result [expr {[pin_side [$block findBTerm clk_core]] eq "west" && abs($offset) <= 2.0}] clock_pin \
    [format "clk_core %.2f um from the middle of the west edge" $offset]

set queue_east 0
foreach inst $macros {
    if {[string match *u_queue_region* [$inst getName]]} { set queue_east [expr {max($queue_east, [[$inst getBBox] xMax])}] }
}
set bad {}
foreach bterm [$block getBTerms] {
    if {![string match reg_* [$bterm getName]]} continue
    if {[[[lindex [$bterm getBPins] 0] getBBox] xMin] < $queue_east} { lappend bad [$bterm getName] }
}
result [expr {$queue_east > 0 && ![llength $bad]}] register_pins \
    [expr {[llength $bad] ? "west of the queue memories: [join [lrange $bad 0 5]]" : "east of the queue memories"}]

# ROUTING LAYERS
set top_level [$block getMaxRoutingLayer]
set top [[[ord::get_db_tech] findRoutingLayer $top_level] getName]
result [expr {$top_level > 0 && $top_level <= 7}] routing_layers "top routing layer $top"
set supply_pins {}
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
    }
}
if {$stage ne "floorplan"} {
    set supply_pins [lsort -unique $supply_pins]
    result [expr {$supply_pins eq "M9"}] supply_pins "supply pins on [expr {[llength $supply_pins] ? $supply_pins : {nothing}}]"
}

# THRESHOLD SHARE
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} { dict incr counts $flavour }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set share [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
result [expr {$share <= 32.0}] slvt_share [format "%.1f%% of %d cells" $share $total]

# SCAN CHAINS
# Each chain is traced from scan_in through SI pins and lockup latches to scan_out.
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "port" }
        set cell [$driver getInst]
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$cell getMaster] getName]]} { return [$cell getName] }
        set net [[$cell getFirstInput] getNet]
    }
    return ""
}
proc reaches_port {net port {depth 0}} {
    if {[lsearch [$net getBTerms] $port] >= 0} { return 1 }
    if {$depth > 4} { return 0 }
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL" && [reaches_port $next $port [expr {$depth + 1}]]} { return 1 }
    }
    return 0
}
proc cells_behind {net} {
    set cells {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend cells {*}[cells_behind [[$inst getFirstOutput] getNet]]
        } else {
            lappend cells [$inst getName]
        }
    }
    return $cells
}
proc through_buffers {net} {
    set loads [loads_of $net]
    while {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm Y]
        set net [$net getNet]
        set loads [loads_of $net]
    }
    return $net
}
if {$stage ne "floorplan" && $stage ne "scan_swap" && $stage ne "pdn" && $stage ne "global_place"} {
    set lengths {}
    set bad {}
    set seen [dict create]
    for {set chain 0} {$chain < $target_chains} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend bad "scan_in\[$chain\] open"; continue }
        set net [through_buffers [$bterm getNet]]
        set length 0
        set last ""
        set latched 0
        while {1} {
            set next ""
            foreach iterm [loads_of $net] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI"} { set next [list flop $inst]; break }
                if {[string match DLL* $master] && $pin eq "D"} { set next [list latch $inst]; break }
            }
            if {$next eq ""} break
            lassign $next kind inst
            if {$kind eq "latch"} {
                set latched 1
                set net [[$inst findITerm Q] getNet]
                continue
            }
            if {$last ne "" && !$latched && [clock_root $inst] ne [clock_root $last]} {
                lappend bad "[$last getName] to [$inst getName] changes clock tree without a lockup latch"
            }
            set latched 0
            if {[dict exists $seen [$inst getName]]} { lappend bad "[$inst getName] in two chains"; break }
            dict set seen [$inst getName] $chain
            incr length
            set last $inst
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} break
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        set reaches [expr {$net ne "NULL" && $out ne "NULL" && [reaches_port $net $out]}]
        if {!$reaches} { lappend bad "chain $chain does not reach scan_out\[$chain\]" }
        if {$last ne "" && [string match $synchroniser_first_stage [$last getName]]} {
            lappend bad "chain $chain ends on [$last getName]"
        }
        lappend lengths $length
    }
    set flops 0
    foreach inst [$block getInsts] {
        if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { incr flops }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    result [expr {[llength $lengths] == $target_chains && ![llength $bad]}] scan_chains \
        [expr {[llength $bad] ? [join [lrange $bad 0 5] {; }] : "$target_chains chains from scan_in to scan_out"}]
    result [expr {[dict size $seen] == $flops}] scan_coverage "[dict size $seen] of $flops scan flops in chains"
    result [expr {$longest > 0 && ($longest - $shortest) <= $target_balance * $longest}] scan_balance \
        "lengths $shortest to $longest"

    # A synchroniser's first stage drives its own second stage alone, at D and at SI.
    set pairs 0
    set unpaired {}
    foreach inst [$block getInsts] {
        if {![string match $synchroniser_first_stage [$inst getName]]} continue
        set net [[$inst findITerm QN] getNet]
        set cells [expr {$net eq "NULL" ? {} : [lsort -unique [cells_behind $net]]}]
        if {[llength $cells] == 1} {
            incr pairs
        } else {
            lappend unpaired "[$inst getName] drives [join $cells {, }]"
        }
    }
    result [expr {$pairs > 0 && ![llength $unpaired]}] scan_synchronisers \
        [expr {[llength $unpaired] ? [join [lrange $unpaired 0 3] {; }] : "$pairs first stages drive their second stage alone"}]
}

puts "$failures failed"
if {$failures} { exit 1 }
