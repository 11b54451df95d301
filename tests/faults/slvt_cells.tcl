# deliberate test bug: every RVT logic cell of the placed block is swapped for its SLVT twin
read_db $::env(FAULT_DB)

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_R$} $name]} continue
    $inst swapMaster [[ord::get_db] findMaster [regsub {_R$} $name _SL]]
    incr swapped
}
puts "$swapped cells swapped to SLVT"

write_db $::env(FAULT_DB)
