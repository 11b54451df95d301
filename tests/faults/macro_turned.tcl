# deliberate test bug: one payload bank is turned R180, so its pins face away from the pair channel
read_db $::env(FAULT_DB)

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R180"
    break
}

write_db $::env(FAULT_DB)
