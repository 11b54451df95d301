# deliberate test bug: the payload region's clock tree below its gate is built of RVT buffers
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set gate [$block findInst u_region_control.u_gate_payload.u_cell]
if {$gate eq "NULL"} { error "no payload clock gate" }

set nets [list [[$gate findITerm GCLK] getNet]]
set swapped 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^BUF.*_SL$} $name]} continue
        $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} $name _R]]
        incr swapped
        lappend nets [[$inst getFirstOutput] getNet]
    }
}
puts "$swapped payload clock buffers swapped to RVT"

write_db $::env(FAULT_DB)
