source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_taps.tcl]

load_stage route {slow fast}
set block [ord::get_db_block]
set rules [file join $platform rcx_patterns.rules]
file mkdir [file join $build eco parasitics]

# Each corner's parasitics are written to a file of their own and read for that corner's scenes
# alone, as sign-off reads them. The kit has one set of extraction rules for both corners.
proc read_parasitics {} {
    extract_parasitics -ext_model_file $::rules
    foreach corner $::corners {
        set spef [file join $::build eco parasitics $corner.spef]
        write_spef $spef
        foreach mode {func shift} { read_spef -corner ${mode}_$corner $spef }
    }
}

proc worst {side} {
    tcl::mathfunc::min {*}[lmap scene [get_scenes] { worst_slack -$side -scene [get_name $scene] }]
}

proc report_slack {label} {
    foreach scene [lmap scene [get_scenes] { get_name $scene }] {
        puts [format "ECO %-6s %-11s setup %8.2f ps  hold %8.2f ps" $label $scene \
                  [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# One round of edits on the routed block. Unchanged cells are locked while new and resized ones are
# legalised, so nothing else moves. A net whose pins changed, or whose cells moved, loses its wires
# and is routed anew; then the block is extracted again.
proc eco_round {label edits} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] { dict set cells [$inst getName] [[$inst getMaster] getName] }
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { dict set pins [$net getName] [net_pins $net] }
    }

    global_route -start_incremental
    uplevel #0 $edits

    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            dict set changed $name 1
        }
    }
    if {[dict size $changed]} { detailed_placement }
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set touched 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set moved [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$moved} break
            set moved [dict exists $changed [[$iterm getInst] getName]]
        }
        if {!$moved} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
    global_route -end_incremental
    puts "ECO $label: [dict size $changed] cells new or resized, $touched nets routed again"
    if {$touched} {
        detailed_route -droute_end_iter $::route_iterations -output_drc [file join $::build eco drc.rpt]
    }
    read_parasitics
}

# PARASITICS
read_parasitics
report_slack before

# TAP DELAYS ON ROUTED WIRES
# The taps were set on estimated wires, and the routed trees come out some ps apart. They are set
# again on the extracted wires. The old delay buffers are taken out in a round of their own, so that
# the trees are measured on extracted wires only: a net that a removal has just merged carries no
# parasitics, and one run misjudged a region by 65 ps on such a net.
eco_round strip {
    foreach name [trunk_objects] { unset_dont_touch $name }
    puts "ECO strip: [strip_taps] delay buffers taken out"
    foreach name [trunk_objects] { set_dont_touch $name }
}
eco_round taps {
    foreach name [trunk_objects] { unset_dont_touch $name }
    foreach line [balance_taps $pad_cell $pad_trims $pad_tolerance] { puts $line }
    foreach name [trunk_objects] { set_dont_touch $name }
}
report_slack taps

# REPAIR
# Only what misses is repaired: setup below zero, hold below the margin.
if {[worst max] < 0 || [worst min] < $hold_margin_eco} {
    eco_round repair {
        if {[worst max] < 0} { repair_timing -setup -setup_margin 0 -few_cells }
        if {[worst min] < $hold_margin_eco} { repair_timing -hold -hold_margin $hold_margin_eco -hold_missed_only }
    }
}
report_slack after

# SCAN ENABLE SLEWS
# Under the functional hold on scan_en its tree carries no transitions, so no repair since placement
# has seen its slews, and routed wires can take a leaf of the tree past the library's limit. The hold
# is lifted to measure the tree on extracted wires, and each driver whose net misses is sized up one
# step in its own family and threshold voltage.
proc scan_enable_drivers {} {
    set limit [sta::max_slew_check_limit]
    set drivers {}
    set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set worst 0.0
            set driver ""
            foreach iterm [$net getITerms] {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
                lappend next [[[$iterm getInst] getFirstOutput] getNet]
            }
            if {$driver ne "" && $worst > $limit} { lappend drivers $driver }
        }
        set nets $next
    }
    return $drivers
}

proc size_up {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+)x(\d+)(f?)_(ASAP7_75t_\w+)$} $master -> family drive suffix library]} {
        error "$master: no drive strength in its name"
    }
    set larger {}
    foreach cell [get_lib_cells ${family}x*_$library] {
        set name [get_name $cell]
        if {[regexp "^${family}x(\\d+)f?_$library\$" $name -> size] && $size > $drive} { lappend larger [list $size $name] }
    }
    if {![llength $larger]} { error "$master: no larger cell of its family" }
    set name [lindex [lsort -integer -index 0 $larger] 0 1]
    replace_cell [$inst getName] $name
    puts "ECO scan enable: [$inst getName] $master -> $name"
}

set_mode func
set enable_port [get_ports scan_en]
for {set pass 1} {$pass <= 3} {incr pass} {
    unset_case_analysis $enable_port
    set drivers [scan_enable_drivers]
    set_case_analysis 0 $enable_port
    puts "ECO scan enable pass $pass: [llength $drivers] drivers over the slew limit"
    if {![llength $drivers]} break
    eco_round scan_enable { foreach inst $::drivers { size_up $inst } }
}
if {[llength $drivers]} { error "scan_en's tree still misses the slew limit after three passes" }
report_slack scan_enable

# REPORTS
foreach scene {func_slow shift_slow} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 5
}
foreach scene {func_fast shift_fast} {
    report_checks -path_delay min -scenes $scene -format end -group_path_count 5
}

save_stage eco
