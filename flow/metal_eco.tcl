source [file join [file dirname [info script]] settings.tcl]

load_stage final {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)
file mkdir $out

# EDIT LIST
# One edit a line, and # starts a comment:
#   net NAME                         a new net
#   gate LABEL FUNCTION PIN=NET ...  a spare cell of FUNCTION wired as listed
#   connect INSTANCE/PIN NET         a pin moved onto another net
# FUNCTION is the kit cell's name without its drive (INV, NAND2, AOI21, SDFH). A spare's inputs that
# the line leaves out stay on its tie net, so they read 0, and a spare flop keeps its clock unless
# CLK is named. The label only names the edit in the table, since the spare keeps its own name.
set edits {}
set channel [open $::env(ECO_EDITS)]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words]} { lappend edits [list $number {*}$words] }
}
close $channel

proc edit_error {number text} {
    error "$::env(ECO_EDITS) line $number: $text"
}

# SPARES
# A spare is free while its outputs are open and all its inputs but a clock sit on its island's tie net.
proc is_free {inst island} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {$net eq "NULL" || [$net getName] ne "spare_${island}_tie_lo_net"} {
            return 0
        }
    }
    return 1
}

set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_(.+)_[0-9]+$} [$inst getName] -> island cell]} continue
    regsub {x[0-9p]+$} $cell {} function
    if {[is_free $inst $island]} { dict lappend spares $function $inst }
}
puts "ECO free spares: [join [lmap function [lsort [dict keys $spares]] { format %s:%d $function [llength [dict get $spares $function]] }]]"

# CHECKS BEFORE ANY CHANGE
# Every name is looked up first, so a wrong list leaves the database untouched.
set new_nets {}
foreach edit $edits {
    lassign $edit number kind name
    if {$kind ne "net"} continue
    if {[llength $edit] != 3} { edit_error $number "net takes one name" }
    if {[$block findNet $name] ne "NULL" || $name in $new_nets} { edit_error $number "net $name exists already" }
    lappend new_nets $name
}

proc known_net {number name} {
    if {[$::block findNet $name] eq "NULL" && $name ni $::new_nets} { edit_error $number "no net $name" }
}

set wanted {}
foreach edit $edits {
    lassign $edit number kind
    switch -- $kind {
        net {}
        gate {
            if {[llength $edit] < 5} { edit_error $number "gate takes a label, a function and at least one PIN=NET" }
            lassign $edit number kind label function
            dict incr wanted $function
            if {![dict exists $spares $function] || [dict get $wanted $function] > [llength [dict get $spares $function]]} {
                edit_error $number "no free spare for $function"
            }
            set master [[lindex [dict get $spares $function] 0] getMaster]
            foreach pair [lrange $edit 4 end] {
                if {![regexp {^([^=]+)=(.+)$} $pair -> pin net]} { edit_error $number "$pair is not PIN=NET" }
                set terminal [$master findMTerm $pin]
                if {$terminal eq "NULL" || [$terminal getSigType] in {POWER GROUND}} {
                    edit_error $number "[$master getName] has no signal pin $pin"
                }
                known_net $number $net
            }
        }
        connect {
            if {[llength $edit] != 4} { edit_error $number "connect takes INSTANCE/PIN and a net" }
            lassign $edit number kind pin net
            if {![regexp {^(.+)/([^/]+)$} $pin -> instance terminal]} { edit_error $number "$pin is not INSTANCE/PIN" }
            set inst [$block findInst $instance]
            if {$inst eq "NULL"} { edit_error $number "no instance $instance" }
            if {[$inst findITerm $terminal] eq "NULL"} { edit_error $number "no pin $terminal on $instance" }
            known_net $number $net
        }
        default { edit_error $number "unknown edit $kind" }
    }
}

# START STATE
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# EDITS
# dont_touch is lifted from a cell or net only for the moment of its change, except on a spare put
# to use, which is now ordinary logic.
set changed {}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    set marked {}
    foreach object [list [$iterm getInst] $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    if {$old ne "NULL"} {
        dict set ::changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed [$net getName] 1
    foreach object $marked { $object setDoNotTouch 1 }
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Wire that a spare needs: for each of its nets, the Manhattan distance in um from the spare's middle
# to the nearest pin already on that net.
proc spare_distance {inst nets} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set total 0.0
    foreach net $nets {
        set nearest {}
        foreach iterm [$net getITerms] {
            lassign [pin_point $iterm] px py
            lappend nearest [expr {abs($px - $x) + abs($py - $y)}]
        }
        foreach bterm [$net getBTerms] {
            set pin [$bterm getBBox]
            lappend nearest [expr {abs(([$pin xMin] + [$pin xMax]) / 2.0 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2.0 - $y)}]
        }
        if {[llength $nearest]} { set total [expr {$total + [tcl::mathfunc::min {*}$nearest]}] }
    }
    expr {$total / $::dbu}
}

global_route -start_incremental

foreach edit $edits {
    lassign $edit number kind name
    if {$kind ne "net"} continue
    odb::dbNet_create $block $name
}

foreach edit $edits {
    lassign $edit number kind pin net
    if {$kind ne "connect"} continue
    regexp {^(.+)/([^/]+)$} $pin -> instance terminal
    move_pin [[$block findInst $instance] findITerm $terminal] [$block findNet $net]
}

set table {}
foreach edit $edits {
    lassign $edit number kind label function
    if {$kind ne "gate"} continue
    set wiring {}
    foreach pair [lrange $edit 4 end] {
        regexp {^([^=]+)=(.+)$} $pair -> pin net
        dict set wiring $pin [$block findNet $net]
    }
    set best ""
    foreach inst [dict get $spares $function] {
        set distance [spare_distance $inst [dict values $wiring]]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $best]
    $best setDoNotTouch 0
    dict for {pin net} $wiring { move_pin [$best findITerm $pin] $net }
    regexp {^spare_([0-9]+)_} [$best getName] -> island
    lappend table [list $label $function [$best getName] $island $best_distance]
}

# ROUTING
# Only nets whose pins changed lose their wires, the spares' tie nets among them, since an old wire
# would still reach the input that left them.
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

detailed_route -droute_end_iter $route_iterations -output_drc [file join $out drc.rpt]

# CHECKS AFTER THE ROUTE
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} { error "cell $name was added" }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $cells $name] ne $now} { error "cell $name changed from [dict get $cells $name] to $now" }
    dict unset cells $name
}
if {[dict size $cells]} { error "[dict size $cells] cells were removed, first [lindex [dict keys $cells] 0]" }
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "net $name has no wire after the route"
    }
}

# DATABASE, DEF AND NETLIST
# All three are written ahead of extraction, which would drop the router's patches.
write_db [file join $out $design.odb]
write_def [file join $out $design.def]
write_verilog [file join $out $design.v]

# TABLE
puts [format "%-28s %-8s %-26s %-6s %s" edit function spare island "distance (um)"]
foreach row $table {
    lassign $row label function spare island distance
    puts [format "%-28s %-8s %-26s %-6s %8.2f" $label $function $spare $island $distance]
}
puts "ECO nets routed again: [join [lsort [dict keys $changed]]]"

# TIMING
# A first look at the changed paths, on the layout tool's own extraction, which reads more capacitance
# than sign-off's (tools/README.rst). The parasitics for hand-off are extracted afterwards.
extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    puts [format "ECO %-11s setup %8.2f ps  hold %8.2f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
# Worst setup and hold through every cell whose pins moved, then the full paths through the spares.
set moved {}
foreach edit $edits {
    lassign $edit number kind pin
    if {$kind eq "connect" && [regexp {^(.+)/[^/]+$} $pin -> instance] && $instance ni $moved} { lappend moved $instance }
}
puts [format "%-12s %-46s %11s %11s" "changed cell" "endpoint" "setup (ps)" "hold (ps)"]
foreach instance $moved {
    foreach iterm [[$block findInst $instance] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins $instance/[[$iterm getMTerm] getName]]
        set late [find_timing_paths -through $pin -path_delay max -scenes func_slow]
        set early [find_timing_paths -through $pin -path_delay min -scenes func_fast]
        if {![llength $late] || ![llength $early]} { error "no timed path through $instance" }
        puts [format "%-12s %-46s %11.2f %11.2f" $instance [get_full_name [get_property $late endpoint]] \
            [get_property $late slack] [get_property $early slack]]
    }
}

foreach row $table {
    set spare [lindex $row 2]
    foreach iterm [[$block findInst $spare] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins $spare/[[$iterm getMTerm] getName]]
        if {![llength [find_timing_paths -through $pin -path_delay max -scenes func_slow]]} continue
        report_checks -through $pin -path_delay max -scenes func_slow -format full
        report_checks -through $pin -path_delay min -scenes func_fast -format full
    }
}
