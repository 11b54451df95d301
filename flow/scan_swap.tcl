source [file join [file dirname [info script]] settings.tcl]

load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives nothing in the netlist" }

# FLOPS TO SWAP
set flops {}
set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour] && [dict exists $scan_flop_map $base]} {
        lappend flops [list $inst [dict get $scan_flop_map $base]_ASAP7_75t_$flavour]
    } elseif {![string match ICG* $name]} {
        lappend unscanned "[$inst getName] ($name)"
    }
}

# SWAP
# The scan flop has two more pins than its plain twin, so the master can't be swapped in place: a new
# instance takes over the nets and then the name. SI stays open until the chains are stitched.
foreach entry $flops {
    lassign $entry inst target
    set master [$db findMaster $target]
    if {$master eq "NULL"} { error "no scan flop $target" }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $master "${name}_scan_swap"]
    foreach pin {CLK D QN} {
        [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
}

puts [format "Scan swap: %d flops swapped, %d left without scan" [llength $flops] [llength $unscanned]]
foreach name $unscanned { puts "  without scan: $name" }

save_stage scan_swap
