source [file join [file dirname [info script]] .. flow settings.tcl]

# LIMITS
set ratio_limit $::env(IDLE_POWER_MAX_PCT)
set unannotated_limit 1.0    ;# percent of the standard cells' signal pins
# The gates open for an expiry pass once a time-base tick (1024 core cycles), so the closed window is
# held to most of a tick at the grade's period rather than to a fixed time.
set closed_minimum_ns [expr {800 * $::env(IDLE_POWER_PERIOD_NS)}]
set run $::env(IDLE_POWER_RUN)
if {$run ni {workload idle}} { error "IDLE_POWER_RUN must be workload or idle, not $run" }
# The ratio is judged at the slow corner, 0.63 V and 100 C, where the targets stand. The typical corner
# is measured beside it.
set corner $::env(IDLE_POWER_CORNER)
if {$corner ni {SS TT}} { error "IDLE_POWER_CORNER must be SS or TT, not $corner" }

# A case may take the activity from another run or another scope of the dump, or fix the closed
# window (start and end in ns) instead of finding it. Its results are written under its own name.
set activity_run $run
set dump_scope TOP/knutsford_qm_tb/dut
set label $run
if {[info exists ::env(IDLE_POWER_CASE)] && $::env(IDLE_POWER_CASE) ne ""} {
    source $::env(IDLE_POWER_CASE)
    set label [file rootname [file tail $::env(IDLE_POWER_CASE)]]
}

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# WINDOW
# The gate-level run must pass, and its own figures give the steady window.
set dump_folder $::env(IDLE_POWER_DIR)
set log [file join $dump_folder $activity_run.log]
set dump [file join $dump_folder $activity_run.vcd]
set folder [file join $dump_folder $corner]
file mkdir $folder
foreach file [list $log $dump] {
    if {![file exists $file]} { error "no $file" }
}
set channel [open $log]
set text [read $channel]
close $channel
if {![regexp -line {^BENCH PASS$} $text]} { error "$log: the run did not pass" }
foreach edge {start end} {
    if {![regexp -line "^FIGURE ${activity_run}_${edge}_ns (\\d+)\$" $text -> window_$edge]} {
        error "$log: no ${activity_run}_${edge}_ns figure"
    }
}
if {$window_end <= $window_start} { error "$log: empty window" }

# The window is given to the reader in the dump's own time steps. The header also gives the codes of
# the one-bit nets at the block's scope, which the search for the closed window follows.
set channel [open $dump]
set header ""
set scope {}
set dump_codes {}
while {[gets $channel line] >= 0 && ![string match {*$enddefinitions*} $line]} {
    append header $line " "
    if {[regexp {^\s*\$scope\s+\S+\s+(\S+)\s+\$end} $line -> name]} {
        lappend scope $name
    } elseif {[regexp {^\s*\$upscope\s} $line]} {
        set scope [lrange $scope 0 end-1]
    } elseif {[regexp {^\s*\$var\s+\S+\s+1\s+(\S+)\s+(\S+)\s} $line -> code name] && [join $scope /] eq $dump_scope} {
        dict set dump_codes $name $code
    }
}
close $channel
if {![regexp {\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end} $header -> step unit]} {
    error "$dump: no timescale in the header"
}
set steps_per_ns [expr {[dict get {fs 1e6 ps 1e3 ns 1.0} $unit] / $step}]

# KIT AT THE CORNER
# The memories have typical views only, and their power is left out of the figures.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
set corner_libs [dict get {SS CELL_LIBS TT TYPICAL_CELL_LIBS} $corner]
foreach lib [concat $::env($corner_libs) $::env(MACRO_LIBS)] { read_liberty $lib }
puts "CORNER $corner: [llength $::env($corner_libs)] cell libraries"

# ROUTED BLOCK
# A placed block with its clock tree (IDLE_POWER_ESTIMATE=1) has no parasitics yet, and its wires are
# estimated from the placement, for a first figure before routing.
set stage $::env(IDLE_POWER_STAGE)
read_db [file join $stage $design.odb]
if {[info exists ::env(IDLE_POWER_ESTIMATE)] && [string is true -strict $::env(IDLE_POWER_ESTIMATE)]} {
    source [file join $::env(PLATFORM) setRC.tcl]
    set estimated 1
    puts "PARASITICS estimated from the placement of $stage"
} else {
    read_spef [file join $stage ${design}_$corner.spef]
    set estimated 0
}

# PORTS
# The inputs' driver and the outputs' load are those of the functional constraints. No clock is
# defined, so that clock nets take their activity from the dump as well; a defined clock would
# give every net of a closed gate's tree the full clock rate.
set channel [open $::env(FUNC_SDC)]
set lines [split [read $channel] \n]
close $channel
set environment 0
foreach line $lines {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
        eval $line
        incr environment
    }
}
if {$environment == 0} { error "$::env(FUNC_SDC): no set_driving_cell or set_load" }
if {$estimated} { estimate_parasitics -placement }

# MEMORIES, STANDARD CELLS AND GATES
# The memories are the block masters of the layout, and their power is left out. Standard cells are
# all other instances, fill and decap cells included. A gate is closed while its enable, its scan
# enable and its gated clock are all low. Every gate is named by its group (u_gate_GROUP.u_cell).
# Besides the four regional gates, the block has two gated branches without an enable register: the
# register table and the data buffer's read side.
set regions {payload assembler queue reporter}
set branches {table data_read}
set memories {}
set gates {}
set gate_groups {}
set gate_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { dict set memories [string map {\\ {}} [$inst getName]] 1 }
    if {[string match ICG* [$master getName]]} {
        lappend gates [$inst getName]
        if {![regexp {u_gate_(\w+)\.u_cell$} [$inst getName] -> group]} { set group [$inst getName] }
        lappend gate_groups $group
        foreach pin {ENA SE GCLK} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "[$inst getName]/$pin unconnected" }
            lappend gate_nets [string map {\\ {}} [$net getName]]
        }
    }
}
if {[lsort $gate_groups] ne [lsort [concat $regions $branches]]} {
    error "clock gates of [lsort $gate_groups] found, where the block has those of [concat $regions $branches]"
}

# PARTS OF THE BLOCK
# For the breakdown of idle power, every standard cell is put in one part. The clock network is traced
# from the three functional clock pins: the pin buffers, the clock muxes, the trunk's buffers and the
# four regional gates, with the tap delay cells in front of every gate, are the trunk; tree cells and
# registers below a regional gate belong to the gated regions, and those below the always-on taps to
# the always-on branch. A gated branch's gate, its tree and its registers are a part of their own,
# named by the branch. Logic takes the part of the first register met when walking back from each
# register's inputs, in the order always-on, clk_host, clk_reg, the branches, gated. A branch also
# walks back from its gate's enable, so that logic which only feeds the enable counts against it.
# Spares, ties, taps, fill and what reaches no register are the rest.
proc is_register {master} {
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}]
}

proc block_parts {} {
    global branches
    set part [dict create]
    set registers [dict create always_on {} clk_host {} clk_reg {}]
    foreach branch $branches { dict set registers $branch {} }
    dict set registers gated {}
    foreach port {clk_core clk_host clk_reg} {
        set net [[[ord::get_db_block] findBTerm $port] getNet]
        set queue [list $net [expr {$port eq "clk_core" ? "trunk" : $port}]]
        while {[llength $queue]} {
            set next {}
            foreach {net region} $queue {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set name [string map {\\ {}} [$inst getName]]
                    if {[dict exists $part $name]} continue
                    set master [$inst getMaster]
                    set cell [$master getName]
                    if {[string match ICG* $cell]} {
                        if {[[$iterm getMTerm] getName] ne "CLK"} continue
                        set group ""
                        regexp {u_gate_(\w+)\.u_cell$} $name -> group
                        if {$group in $branches} {
                            dict set part $name $group
                            dict lappend registers $group $inst
                            lappend next [[$inst findITerm GCLK] getNet] $group
                        } else {
                            dict set part $name trunk
                            lappend next [[$inst findITerm GCLK] getNet] gated
                        }
                        continue
                    }
                    if {[is_register $master]} {
                        set owner [expr {$region eq "trunk" ? "always_on" : $region}]
                        dict set part $name $owner
                        dict lappend registers $owner $inst
                        continue
                    }
                    set own $region
                    if {$region eq "trunk" && [string match clock_tap_buffer_always_on* $name]} { set own always_on }
                    dict set part $name $own
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] $own }
                    }
                }
            }
            set queue $next
        }
    }

    # Logic, walked back from the registers' inputs.
    foreach owner [dict keys $registers] {
        set nets {}
        foreach inst [dict get $registers $owner] {
            set gate [string match ICG* [[$inst getMaster] getName]]
            foreach iterm [$inst getITerms] {
                if {$gate && [[$iterm getMTerm] getName] ne "ENA"} continue
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
        }
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set name [string map {\\ {}} [$inst getName]]
                    if {[dict exists $part $name] || [is_register [$inst getMaster]]} continue
                    dict set part $name $owner
                    foreach in [$inst getITerms] {
                        if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend next [$in getNet] }
                    }
                }
            }
            set nets $next
        }
    }
    return $part
}

# Standard-cell power of each part over the window last read, in W.
proc report_parts {name} {
    global part memories branches
    set sums [dict create trunk 0.0 always_on 0.0]
    foreach branch $branches { dict set sums $branch 0.0 }
    set sums [dict merge $sums [dict create clk_host 0.0 clk_reg 0.0 gated 0.0 rest 0.0]]
    set unit_watts [dict create]
    set counts [dict create]
    foreach inst [get_cells *] {
        set full [string map {\\ {}} [get_full_name $inst]]
        if {[dict exists $memories $full]} continue
        set owner [expr {[dict exists $part $full] ? [dict get $part $full] : "rest"}]
        set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
        dict set sums $owner [expr {[dict get $sums $owner] + $watts}]
        dict incr counts $owner
        if {$owner in [concat always_on $branches]} {
            set unit [lindex [split $full .] 0]
            if {![string match u_* $unit]} { set unit "clock tree and top" }
            set kind [expr {[regexp {^(SDF|DFF|DLL|DHL)} [get_property [get_lib_cells -of_objects $inst] name]] ? "registers" : "other"}]
            set key [list $owner "$unit $kind"]
            dict set unit_watts $key [expr {([dict exists $unit_watts $key] ? [dict get $unit_watts $key] : 0.0) + $watts}]
        }
    }
    set total 0.0
    dict for {owner watts} $sums { set total [expr {$total + $watts}] }
    dict for {owner watts} $sums {
        set count [expr {[dict exists $counts $owner] ? [dict get $counts $owner] : 0}]
        puts [format "PART %s %-9s %6d cells %7.3f mW %5.1f%%" $name $owner $count [expr {$watts * 1e3}] \
            [expr {100.0 * $watts / max($total, 1e-12)}]]
    }
    # The largest units of the always-on branch and of each gated branch, registers apart from their
    # logic and tree.
    set ranked [lsort -real -decreasing -stride 2 -index 1 $unit_watts]
    foreach owner [concat always_on $branches] {
        set listed 0
        foreach {key watts} $ranked {
            lassign $key unit_owner unit
            if {$unit_owner ne $owner || [incr listed] > 8} continue
            puts [format "PART %s %s unit %-40s %7.3f mW" $name $owner $unit [expr {$watts * 1e3}]]
        }
    }
}

if {[info exists ::env(IDLE_POWER_BREAKDOWN)] && [string is true -strict $::env(IDLE_POWER_BREAKDOWN)]} {
    set part [block_parts]
}

# Transitions on a pin in a window of the given length, from its annotated activity.
proc transitions {pin window_ns} {
    return [expr {round([lindex [get_property $pin activity] 0] * $window_ns * 1e-9)}]
}

# POWER OVER A WINDOW
# Activity, standard-cell power and annotation, the three functional clocks and every gate over one
# window of the dump. A gate fails above gate_open_limit percent of the core clock's edges, or
# on any edge where the limit is zero, and is only reported where it is empty. Returns the standard
# cells' power in W.
proc measure {name begin_ns end_ns gate_open_limit} {
    global dump dump_scope steps_per_ns folder label memories gates unannotated_limit
    set window_ns [expr {$end_ns - $begin_ns}]
    read_vcd -nets -scope $dump_scope \
        -begin_time [expr {round($begin_ns * $steps_per_ns)}] \
        -end_time [expr {round($end_ns * $steps_per_ns)}] $dump

    set report [file join $folder [expr {$name eq "closed" ? "$label.closed" : $label}].power.json]
    report_power -format json > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set components {internal switching leakage total}
    foreach component $components {
        if {![regexp "\"Total\": \\{\[^\\}\]*\"$component\": (\[-+.0-9eE\]+)" $text -> total($component)]} {
            error "$report: no total $component power"
        }
        set memory($component) 0.0
        set cells($component) 0.0
    }

    # Every signal pin of a standard cell must take its activity from the dump.
    set pins 0
    set unannotated {}
    set memories_found 0
    foreach inst [get_cells *] {
        if {[dict exists $memories [string map {\\ {}} [get_full_name $inst]]]} {
            foreach component $components value [sta::instance_power $inst [sta::cmd_scene]] {
                set memory($component) [expr {$memory($component) + $value}]
            }
            incr memories_found
            continue
        }
        foreach component $components value [sta::instance_power $inst [sta::cmd_scene]] {
            set cells($component) [expr {$cells($component) + $value}]
        }
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin direction] in {power ground internal}} continue
            if {[llength [get_nets -quiet -of_objects $pin]] == 0} continue
            incr pins
            if {[lindex [get_property $pin activity] 2] ne "vcd"} { lappend unannotated [get_full_name $pin] }
        }
    }
    if {$memories_found != [dict size $memories]} {
        error "$memories_found of [dict size $memories] memories found by the timer"
    }
    if {$pins == 0} { error "no standard-cell pins found" }

    # The report gives its totals to three digits, a tenth of a milliwatt here, so the standard cells are
    # summed cell by cell. The sum of all cells must agree with the report's total within that rounding.
    set summed [expr {$cells(total) + $memory(total)}]
    set rounding [expr {0.5 * pow(10, floor(log10(max($total(total), 1e-12))) - 2)}]
    if {abs($summed - $total(total)) > $rounding} {
        error [format "%s: cells and memories sum to %.4f mW, the report's total is %.4f mW" $report \
                   [expr {$summed * 1e3}] [expr {$total(total) * 1e3}]]
    }
    puts [format "POWER %s standard cells %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" \
        $name [expr {$cells(total) * 1e3}] [expr {$cells(internal) * 1e3}] [expr {$cells(switching) * 1e3}] \
        [expr {$cells(leakage) * 1e3}]]
    puts [format "POWER %s %d memories %.3f mW, excluded" $name $memories_found [expr {$memory(total) * 1e3}]]

    set unannotated_pct [expr {100.0 * [llength $unannotated] / $pins}]
    puts [format "ANNOTATION %s %d of %d standard-cell pins without activity from the dump (%.2f%%)" \
        $name [llength $unannotated] $pins $unannotated_pct]
    foreach pin [lrange $unannotated 0 9] { puts "  $pin" }
    if {$unannotated_pct > $unannotated_limit} {
        fail [format "annotation %s %.2f%% of the pins unannotated, above %.1f%%" $name $unannotated_pct $unannotated_limit]
    }

    foreach clock {clk_core clk_host clk_reg} {
        set count [transitions [get_ports $clock] $window_ns]
        puts "CLOCK $name $clock $count transitions"
        if {$name ne "workload" && $count == 0} { fail "clock $clock stopped in the $name window" }
        set clock_transitions($clock) $count
    }
    foreach gate [lsort $gates] {
        set count [transitions [get_pins $gate/GCLK] $window_ns]
        set share [expr {100.0 * $count / max(1, $clock_transitions(clk_core))}]
        puts [format "GATE %s %s passes %.1f%% of the core clock's edges" $name $gate $share]
        if {$gate_open_limit eq ""} continue
        if {$share > $gate_open_limit || ($gate_open_limit == 0 && $count > 0)} {
            fail [format "gate %s open in the %s window (%d edges, %.1f%% of the core clock's, above %s%%)" \
                $gate $name $count $share $gate_open_limit]
        }
    }
    if {[info exists ::part]} { report_parts $name }
    return $cells(total)
}

# STEADY WINDOW
# The idle state runs all three functional clocks with every gate closed. The time-base tick
# opens the queue and payload gates for an expiry pass of about 18 of every 1024 cycles, so a gate
# counts as closed here while it passes at most 5% of the core clock's edges.
puts [format "RUN %s: activity of the %s run from %d ns to %d ns (%d ns)" \
    $run $activity_run $window_start $window_end [expr {$window_end - $window_start}]]
set cells_w [measure $run $window_start $window_end [expr {$run eq "idle" ? 5.0 : ""}]]

set channel [open [file join $folder $label.power] w]
puts $channel "cells_w $cells_w"
puts $channel "window_ns [expr {$window_end - $window_start}]"
close $channel

# CLOSED WINDOW
# The idle state is also measured where every gate stays closed, between two expiry passes. The
# stretches come from the dump's changes of the gates' enables, scan enables and gated clocks,
# filtered by awk because the dump runs to millions of lines. Stretches are cut to the steady window,
# and the earliest of the longest is taken. A net counts as high until the dump gives its level.
# Each stretch starts one dump step after the last change that closes it and ends one step before the
# change that opens a gate, because the reader counts the changes at both ends of its window.
set codes {}
if {$run eq "idle"} {
    set missing {}
    foreach net $gate_nets {
        if {[dict exists $dump_codes $net]} {
            lappend codes [dict get $dump_codes $net]
        } else {
            lappend missing $net
        }
    }
    if {[llength $missing]} {
        fail "closed window: [llength $missing] of the gates' [llength $gate_nets] nets not in the dump\
            under $dump_scope ([lindex $missing 0] first)"
    }
}
set measured [list $run $cells_w]
if {$run eq "idle" && [llength $codes] == [llength $gate_nets]} {
    set ::env(IDLE_POWER_DUMP_CODES) [join $codes " "]
    set changes [exec awk -v end=[expr {round($window_end * $steps_per_ns)}] {
        BEGIN { count = split(ENVIRON["IDLE_POWER_DUMP_CODES"], codes, " ")
                for (i = 1; i <= count; i++) { wanted["0" codes[i]] = 1; wanted["1" codes[i]] = 1 } }
        /^#/ { time = substr($0, 2) + 0; if (time > end) exit; next }
        $0 in wanted { print time, $0 }
    } $dump]

    # Changes at one time step are applied together before the levels are summed.
    foreach code $codes { set level($code) 1 }
    set stretches {}
    set low_since ""
    set time ""
    foreach line [concat [split $changes \n] [list "end "]] {
        set space [string first " " $line]
        set next_time [string range $line 0 [expr {$space - 1}]]
        set change [string range $line [expr {$space + 1}] end]
        if {$next_time ne $time && $time ne ""} {
            set high 0
            foreach code $codes { incr high $level($code) }
            if {$high == 0 && $low_since eq ""} { set low_since $time }
            if {$high > 0 && $low_since ne ""} {
                lappend stretches [expr {$low_since + 1}] [expr {$time - 1}]
                set low_since ""
            }
        }
        set time $next_time
        if {$change ne ""} { set level([string range $change 1 end]) [string index $change 0] }
    }
    if {$low_since ne ""} { lappend stretches [expr {$low_since + 1}] [expr {round($window_end * $steps_per_ns)}] }

    set closed {}
    foreach {begin end} $stretches {
        set begin [expr {max($begin / $steps_per_ns, double($window_start))}]
        set end [expr {min($end / $steps_per_ns, double($window_end))}]
        if {$end > $begin} { lappend closed [list $begin $end] }
    }

    set best {}
    foreach stretch $closed {
        lassign $stretch begin end
        if {$best eq "" || $end - $begin > [lindex $best 1] - [lindex $best 0]} { set best $stretch }
    }
    if {[info exists closed_window]} {
        lassign $closed_window begin end
        set origin "fixed by $label"
        set inside 0
        foreach stretch $closed {
            if {[lindex $stretch 0] <= $begin && [lindex $stretch 1] >= $end} { set inside 1 }
        }
        if {!$inside} {
            fail [format "closed window %.3f to %.3f ns: the [llength $gates] gates are not closed throughout" $begin $end]
        }
    } elseif {$best ne ""} {
        lassign $best begin end
        set origin "the longest of [llength $closed] stretches with all [llength $gates] gates closed"
    } else {
        set begin ""
    }

    if {$begin eq ""} {
        fail "closed window: no stretch with all [llength $gates] gates closed in the idle window"
    } elseif {$end - $begin < $closed_minimum_ns} {
        fail [format "closed window %.3f ns long, below %.0f ns" [expr {$end - $begin}] $closed_minimum_ns]
    } else {
        puts [format "RUN closed: activity of the %s run from %.3f ns to %.3f ns (%.3f ns), %s" \
            $activity_run $begin $end [expr {$end - $begin}] $origin]
        set closed_w [measure closed $begin $end 0]
        lappend measured closed $closed_w
        set channel [open [file join $folder $label.power] a]
        puts $channel "closed_cells_w $closed_w"
        puts $channel [format "closed_start_ns %.3f" $begin]
        puts $channel [format "closed_end_ns %.3f" $end]
        close $channel
    }
}

# RATIOS
if {$run eq "idle"} {
    set reference [file join $folder workload.power]
    if {![file exists $reference]} { error "no $reference" }
    set channel [open $reference]
    set workload [dict get [read $channel] cells_w]
    close $channel
    foreach {name power} $measured {
        set ratio [expr {100.0 * $power / $workload}]
        puts [format "RATIO %s to workload %.1f%% at %s (limit %s%%)" $name $ratio $corner $ratio_limit]
        if {$ratio > $ratio_limit} { fail [format "ratio %s %.1f%% at %s above %s%%" $name $ratio $corner $ratio_limit] }
    }
}

if {$failures} {
    puts "POWER $run FAIL at $corner ($failures)"
    exit 1
}
puts "POWER $run PASS at $corner"
