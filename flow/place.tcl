source [file join [file dirname [info script]] settings.tcl]

load_stage spares
check_constraints place

# HOLD BANDS
# The partial blockages beside the memory pins have kept global placement out of those strips. The
# legality check would count the taps under them as misplaced, so they go before legalisation.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# LEGALISE
# The lockup latches and scan port buffers stand where the script put them. The other port buffers,
# held at their pins through global placement, are legalised beside them and then held again.
set port_buffer_insts [dict values [port_buffers]]
foreach inst $port_buffer_insts { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst $port_buffer_insts { $inst setPlacementStatus FIRM }

proc is_buffer {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# PORT BUFFERS
# Timing repair rebuilds cones of logic and may fold a port's buffer or inverter into the gate behind
# it. Every port keeps its cell from here on, and an input that has lost its own gets a new buffer.
# Clock pins get theirs with the clock tree.
set clock_ports [clock_ports]

set restored 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set cell [[lindex $iterms 0] getInst]
    if {[llength $iterms] == 1 && [is_buffer $cell]} {
        set_dont_touch [$cell getName]
        continue
    }
    if {[$bterm getIoType] ne "INPUT"} { error "output [$bterm getName] has no buffer of its own" }
    set cell [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
                  -buffer_name port_buffer -net_name port_net]
    set_dont_touch [get_name $cell]
    incr restored
}
puts "Port buffers: $restored restored"

# SCAN ENABLE TREE
# Under case analysis the estimate gives scan_en's nets no wire, so repair leaves the tree that
# timing-driven placement built from early positions, whose nets come to span the die. The tree is
# taken down to the port buffer and built again by repair, with the functional hold on scan_en lifted.
set enable_port [get_ports scan_en]
set port_net [[$block findBTerm scan_en] getNet]
set root [[[[lindex [$port_net getITerms] 0] getInst] getFirstOutput] getNet]
set tree_cells {}
set sinks {}
set nets [list $root 0]
while {[llength $nets]} {
    set next {}
    foreach {net inverted} $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer $inst]} {
                if {$inverted} { error "[$inst getName] takes scan_en inverted" }
                lappend sinks $iterm
                continue
            }
            lappend tree_cells $inst
            set flips [string match INV* [[$inst getMaster] getName]]
            lappend next [[$inst getFirstOutput] getNet] [expr {$inverted ^ $flips}]
        }
    }
    set nets $next
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
}
foreach inst $tree_cells {
    set net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "Scan enable: [llength $tree_cells] cells taken down, [llength $sinks] pins"
unset_case_analysis $enable_port

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -case_ports
set_case_analysis 0 $enable_port
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# REPORTS
# Slews are reported with scan_en released, since the functional hold leaves its nets unchecked.
estimate_parasitics -placement
report_worst_slack -max
report_tns
unset_case_analysis $enable_port
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 $enable_port
report_design_area

save_stage place
