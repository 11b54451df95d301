set mode $::env(GATE_TIMING_MODE)
set corner $::env(GATE_TIMING_CORNER)
if {$mode ni {func shift}} { error "GATE_TIMING_MODE must be func or shift, not $mode" }
if {$corner ni {SS FF}} { error "GATE_TIMING_CORNER must be SS or FF, not $corner" }
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
# The placed block with its tree (GATE_TIMING_DB, a database of the clock tree stage) has no
# parasitics and no sign-off run yet. Its wires are estimated from the placement as that stage
# estimates them, and nothing is compared with sign-off.
set estimated [expr {[info exists ::env(GATE_TIMING_DB)] && $::env(GATE_TIMING_DB) ne ""}]
if {$estimated} {
    set netlist $::env(GATE_TIMING_DB)
    set spef "estimated parasitics"
    set inputs [list $netlist]
} else {
    set netlist $::env(GATE_TIMING_NETLIST)
    set spef $::env(GATE_TIMING_SPEF)
    set signoff_report $::env(GATE_TIMING_REPORT)
    set inputs [list $netlist $spef $signoff_report]
}
foreach file $inputs {
    if {![file exists $file]} { error "no file $file" }
}
set failures 0
set sections {}

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc report_text {command} {
    sta::redirect_string_begin
    uplevel #0 $command
    sta::redirect_string_end
}

# KIT AND NETLIST
suppress_message STA 1212
suppress_message ORD 2011
# The three functional clocks share no period, and their crossings are bounded by set_max_delay.
suppress_message STA 1010
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(GATE_TIMING_LIBS) { read_liberty $lib }
if {$estimated} {
    read_db $netlist
} else {
    read_verilog $netlist
    link_design $::env(TOP)
}

# PARASITICS AND CONSTRAINTS
# Read in sign-off's order. The parasitics come first, so that the constraints measure the built
# tree's mean arrival for the port budgets, and again after them, because a load set after a SPEF is
# timed wrongly until the SPEF is read again. The SDC is sourced from the project's root with the
# mode and corner variables that sign-off sets, from the project's root.
if {$estimated} {
    source [file join [file dirname [info script]] .. flow settings.tcl]
    source [file join $platform setRC.tcl]
    set_wire_rc -clock -layer $cts_clock_layer
    estimate_parasitics -placement
} else {
    read_spef $spef
}
set ::clock_tree_built 1
set role [dict get {SS slow FF fast} $corner]
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
source [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {$estimated} {
    estimate_parasitics -placement
} else {
    read_spef $spef
}

puts "GATE TIMING $mode $corner, [file tail $netlist] with [file tail $spef]; times in ps"

# GATES
# Each gate's check at its enable pin: the enable register's clock, the enable's arrival at the gate
# and the gate's own clock, each from the edge that it belongs to. Every gate is named by its group
# (u_gate_GROUP.u_cell). The four regional gates have enable registers. The gated branches, the
# register table and the data buffer's read side, have none: their enables are logic of the registers
# whose clock they stop, so the worst path is reported from whichever register launches it.
set regions {payload assembler queue reporter}
set branches {table data_read}
proc path_times {text start gate} {
    set launch ""
    set data ""
    set capture ""
    set edge ""
    set slack ""
    foreach line [split $text \n] {
        set pin ""
        regexp {^\s*[-0-9.]+\s+([-0-9.]+) [v^] (\S+) } $line -> time pin
        if {$data eq "" && $launch eq "" && $pin eq "$start/CLK"} {
            set launch $time
        } elseif {$data eq "" && [regexp {^\s+([-0-9.]+)\s+data arrival time} $line -> time]} {
            set data $time
        } elseif {$data ne "" && $edge eq "" && [regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
            set edge $time
        } elseif {$edge ne "" && $capture eq "" && $pin eq "$gate/CLK"} {
            set capture [expr {$time - $edge}]
        } elseif {[regexp {^\s+([-0-9.]+)\s+slack} $line -> time]} {
            set slack $time
        }
    }
    list $launch $data $capture $slack
}

if {$mode eq "func"} {
    set gates {}
    foreach cell [get_cells -quiet *] {
        if {![string match ICG* [get_property $cell ref_name]]} continue
        set name [get_full_name $cell]
        if {![regexp {u_gate_(\w+)\.u_cell$} $name -> group]} { set group $name }
        if {$group ni [concat $regions $branches]} {
            fail "clock gate $name is of no known group"
        } elseif {[dict exists $gates $group]} {
            fail "two clock gates of the $group group"
        } else {
            dict set gates $group $cell
        }
    }
    set rows 0
    foreach gate_side {max min} {
        puts [format "GATES %s at %s" [dict get {max setup min hold} $gate_side] $corner]
        puts [format "  %-10s %8s %8s %8s %8s" region launch enable gate slack]
        foreach region [concat $regions $branches] {
            if {![dict exists $gates $region]} {
                fail "the $region gate is missing"
                continue
            }
            set gate [dict get $gates $region]
            set gate_name [get_full_name $gate]
            if {$region in $branches} {
                set text [report_text [list report_checks -path_delay $gate_side -to [get_pins $gate_name/ENA] \
                                           -format full_clock_expanded -digits 1]]
                if {![regexp -line {^Startpoint: (\S+)} $text -> enable_name]} {
                    fail "no $gate_side path to $gate_name/ENA"
                    continue
                }
            } else {
                set enable [get_cells -quiet "u_region_control.enable_${region}_q*"]
                if {[llength $enable] != 1} {
                    fail "the $region gate's enable register is missing"
                    continue
                }
                set enable_name [get_full_name $enable]
                set text [report_text [list report_checks -path_delay $gate_side -from $enable \
                                           -to [get_pins $gate_name/ENA] -format full_clock_expanded -digits 1]]
            }
            lassign [path_times $text $enable_name $gate_name] launch data capture slack
            if {"" in [list $launch $data $capture $slack]} {
                fail "no $gate_side path from $enable_name to $gate_name/ENA"
                continue
            }
            puts [format "  %-10s %8.1f %8.1f %8.1f %8.1f" $region $launch $data $capture $slack]
            if {$region in $branches} { puts "  $region enable launched by $enable_name, no enable register" }
            incr rows
        }
    }
    if {$rows == 2 * [llength [concat $regions $branches]]} { lappend sections gates }
}

# TRIGGER
# From the trigger register at the west pins to the enable registers of the assembler and payload
# gates, whose edge comes one cycle later.
if {$mode eq "func"} {
    set trigger [get_cells -quiet u_trigger_stage.taken_q*]
    set paths 0
    if {[llength $trigger] != 1} {
        fail "no trigger register u_trigger_stage.taken_q"
    } else {
        foreach region {assembler payload} {
            set enable [get_cells -quiet "u_region_control.enable_${region}_q*"]
            puts "TRIGGER $check at $corner, to the $region enable register"
            set text [report_text [list report_checks -path_delay $side -from $trigger -to $enable \
                                       -format full_clock_expanded -fields {fanout cap} -digits 1]]
            if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
                fail "no $check path from the trigger register to the $region enable register"
                continue
            }
            foreach line [split [string trim $text \n] \n] {
                if {[string trim $line] ne ""} { puts "  $line" }
            }
            incr paths
        }
    }
    if {$paths == 2} { lappend sections trigger }
}

# WORST ENDPOINTS
# Every constrained endpoint once, as sign-off lists them. Registers and memory pins go apart from
# the output ports, as in sign-off's items.
set worst {}
set listed {}
set ranked {}
foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [$end pin]
    set name [get_full_name $pin]
    set slack [$end slack]
    set item [expr {[string match output* [$end check_role]] ? "output_$check" : $check}]
    if {![dict exists $worst $item] || $slack < [dict get $worst $item]} { dict set worst $item $slack }
    if {![dict exists $listed $name] || $slack < [dict get $listed $name]} { dict set listed $name $slack }
}
puts "WORST $check at $corner, $mode mode, [dict size $listed] endpoints"
foreach entry [lrange [lsort -real -index 1 [lmap {name slack} $listed { list $name $slack }]] 0 4] {
    lassign $entry name slack
    puts [format "  %8s  %s" [ps $slack] $name]
    lappend ranked $name
}
if {[llength $ranked] == 5} { lappend sections worst }

# AGAINST SIGN-OFF
set items {}
if {!$estimated} {
    package require json
    set channel [open $signoff_report]
    foreach entry [dict get [json::json2dict [read $channel]] checks slack items] {
        dict set items [dict get $entry name] [dict get $entry text]
    }
    close $channel
    puts "COMPARE $mode $corner with [file tail [file dirname $signoff_report]]/[file tail $signoff_report]"
}
set compared 0
foreach item [expr {$estimated ? {} : [list $check output_$check]}] {
    set key $item/$mode/$corner
    if {![dict exists $items $key] || ![regexp {^(-?[0-9.]+) ns} [dict get $items $key] -> theirs]} {
        fail "sign-off's report has no item $key"
        continue
    }
    if {![dict exists $worst $item]} {
        fail "no $item endpoint in this session"
        continue
    }
    set ours [expr {[dict get $worst $item] * 1e12}]
    set theirs [expr {$theirs * 1e3}]
    set difference [expr {abs($ours - $theirs)}]
    set verdict [expr {$difference <= 1.0 ? "equal" : "DIFFERENT"}]
    puts [format "  %-22s ours %8.2f  sign-off %8.2f  %s" $key $ours $theirs $verdict]
    if {$difference > 1.0} {
        fail [format "%s differs from sign-off by %.1f ps" $key $difference]
    } else {
        incr compared
    }
}
if {$compared == 2} { lappend sections compare }

# VERDICT
set expected [expr {$mode eq "func" ? {gates trigger worst compare} : {worst compare}}]
if {$estimated} { set expected [lsearch -all -inline -not -exact $expected compare] }
foreach section $expected {
    if {$section ni $sections} { fail "section $section is missing or incomplete" }
}
if {$failures} {
    puts "GATE TIMING $mode $corner FAIL, $failures failures"
    exit 1
}
puts "GATE TIMING $mode $corner PASS"
