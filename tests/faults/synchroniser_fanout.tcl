# deliberate test bug: a synchroniser's first stage also drives the scan input of an unrelated flop
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set first_stage ""
set victim ""
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {$first_stage eq "" && [string match *meta_q* $name]} {
        set first_stage $inst
    } elseif {$victim eq "" && ![string match *sync* $name]} {
        set victim $inst
    }
}
if {$first_stage eq "" || $victim eq ""} { error "no synchroniser first stage or no other scan flop" }

set scan_input [$victim findITerm SI]
if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
$scan_input connect [[$first_stage findITerm QN] getNet]
puts "[$first_stage getName] now drives SI of [$victim getName]"

write_db $::env(FAULT_DB)
