# A floor plan that breaks one rule of each kind, for the floor plan check to reject.
set block [ord::get_db_block]

# SETTINGS
set core_aspect 1.0
set signal_layers M2-M8

# MACROS
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        break
    }
}

# PINS
place_pin -pin_name reg_ack -layer M5 -location {100 0} -force_to_die_boundary

# SCAN
# One flop in the middle of a chain loses its scan input.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { lappend flops $inst }
}
if {[llength $flops]} {
    set si [[lindex $flops [expr {[llength $flops] / 2}]] findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
}

# A synchroniser's first stage also feeds the scan input of a flop other than its second stage.
set first_stage ""
foreach flop $flops {
    if {[string match *meta_q* [$flop getName]]} { set first_stage $flop; break }
}
foreach flop $flops {
    if {$first_stage eq "" || [string match *_sync* [$flop getName]]} continue
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect [[$first_stage findITerm QN] getNet]
    break
}
