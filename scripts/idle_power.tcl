source [file join [file dirname [info script]] .. flow settings.tcl]

# LIMITS
set ratio_limit $::env(IDLE_POWER_MAX_PCT)
set unannotated_limit 1.0    ;# percent of the standard cells' signal pins
set run $::env(IDLE_POWER_RUN)
if {$run ni {workload idle}} { error "IDLE_POWER_RUN must be workload or idle, not $run" }

# A case may take the activity from another run or another scope of the dump. Its results are
# written under its own name.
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
set folder $::env(IDLE_POWER_DIR)
set log [file join $folder $activity_run.log]
set dump [file join $folder $activity_run.vcd]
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
set window_ns [expr {$window_end - $window_start}]
if {$window_ns <= 0} { error "$log: empty window" }
puts "RUN $run: activity of the $activity_run run from $window_start ns to $window_end ns"

# The window is given to the reader in the dump's own time steps.
set channel [open $dump]
set header ""
while {[gets $channel line] >= 0 && ![string match {*$enddefinitions*} $line]} { append header $line " " }
close $channel
if {![regexp {\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end} $header -> step unit]} {
    error "$dump: no timescale in the header"
}
set steps_per_ns [expr {[dict get {fs 1e6 ps 1e3 ns 1.0} $unit] / $step}]

# KIT AT THE TYPICAL CORNER
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(TYPICAL_CELL_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }

# ROUTED BLOCK
set stage $::env(IDLE_POWER_STAGE)
read_db [file join $stage $design.odb]
read_spef [file join $stage $design.spef]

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

# ACTIVITY
read_vcd -nets -scope $dump_scope \
    -begin_time [expr {round($window_start * $steps_per_ns)}] \
    -end_time [expr {round($window_end * $steps_per_ns)}] $dump

# MEMORIES AND STANDARD CELLS
# The memories are the block masters of the layout, and their power is left out. Standard cells are
# all other instances, fill and decap cells included.
set memories {}
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { dict set memories [string map {\\ {}} [$inst getName]] 1 }
    if {[string match ICG* [$master getName]]} { lappend gates [$inst getName] }
}

set report [file join $folder $label.power.json]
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

foreach component $components {
    set cells($component) [expr {$total($component) - $memory($component)}]
}
puts [format "POWER %s standard cells %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" \
    $run [expr {$cells(total) * 1e3}] [expr {$cells(internal) * 1e3}] [expr {$cells(switching) * 1e3}] \
    [expr {$cells(leakage) * 1e3}]]
puts [format "POWER %s %d memories %.3f mW, excluded" $run $memories_found [expr {$memory(total) * 1e3}]]

set unannotated_pct [expr {100.0 * [llength $unannotated] / $pins}]
puts [format "ANNOTATION %s %d of %d standard-cell pins without activity from the dump (%.2f%%)" \
    $run [llength $unannotated] $pins $unannotated_pct]
foreach name [lrange $unannotated 0 9] { puts "  $name" }
if {$unannotated_pct > $unannotated_limit} {
    fail [format "annotation %.2f%% of the pins unannotated, above %.1f%%" $unannotated_pct $unannotated_limit]
}

# CLOCKS AND GATES
# The idle state runs all three functional clocks with the regional gates closed. The time-base tick
# opens the queue and payload gates for an expiry pass of about 18 of every 1024 cycles, so a gate
# counts as closed while it passes at most 5% of the core clock's edges.
set gate_open_limit 5.0
proc transitions {pin} {
    return [expr {round([lindex [get_property $pin activity] 0] * $::window_ns * 1e-9)}]
}
foreach clock {clk_core clk_host clk_reg} {
    set count [transitions [get_ports $clock]]
    puts "CLOCK $run $clock $count transitions"
    if {$run eq "idle" && $count == 0} { fail "clock $clock stopped in the idle window" }
    set clock_transitions($clock) $count
}
if {[llength $gates] != 4} { error "[llength $gates] clock gates found, where the block has four" }
foreach gate [lsort $gates] {
    set share [expr {100.0 * [transitions [get_pins $gate/GCLK]] / max(1, $clock_transitions(clk_core))}]
    puts [format "GATE %s %s passes %.1f%% of the core clock's edges" $run $gate $share]
    if {$run eq "idle" && $share > $gate_open_limit} {
        fail [format "gate %s open in the idle window (%.1f%% of the edges, above %.0f%%)" $gate $share $gate_open_limit]
    }
}

# FIGURES
set channel [open [file join $folder $label.power] w]
puts $channel "cells_w $cells(total)"
puts $channel "window_ns $window_ns"
close $channel

# RATIO
if {$run eq "idle"} {
    set reference [file join $folder workload.power]
    if {![file exists $reference]} { error "no $reference" }
    set channel [open $reference]
    set workload [dict get [read $channel] cells_w]
    close $channel
    set ratio [expr {100.0 * $cells(total) / $workload}]
    puts [format "RATIO idle to workload %.1f%% (limit %s%%)" $ratio $ratio_limit]
    if {$ratio > $ratio_limit} { fail [format "ratio %.1f%% above %s%%" $ratio $ratio_limit] }
}

if {$failures} {
    puts "POWER $run FAIL ($failures)"
    exit 1
}
puts "POWER $run PASS"
