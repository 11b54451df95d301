# Runs in the synthesis tool; paths and names come from the environment that tools.mk exports.
set top $env(TOP)
set out $env(SYNTH_DIR)
file mkdir $out

set_thread_count $env(THREADS)

# LIBRARIES
# Standard cells come first, since the first library sets the units (ps, fF); the memories follow.
read_liberty $env(CELL_LIBS)
read_liberty $env(MACRO_LIBS)
set_dont_use $env(DONT_USE)

# SOURCES
set macros {}
foreach lib $env(MACRO_LIBS) { lappend macros [file rootname [file tail $lib]] }
set declared {}
foreach source $env(RTL_FILES) {
    set channel [open $source]
    set text [read $channel]
    close $channel
    foreach macro $macros {
        if {[regexp "(^|\\n)\\s*module\\s+$macro\\M" $text]} { lappend declared $macro }
    }
}
set options {}
foreach dir $env(RTL_INCLUDES) { lappend options -include $dir }
foreach define $env(RTL_DEFINES) { lappend options -define $define }
foreach macro [lsort -unique $declared] { lappend options -blackbox $macro }
read_rtl -top $top -ignore_assertions {*}$options {*}$env(RTL_FILES)

# REGISTERS
# Registers keep their names, places and polarity, so that scan, the equivalence proof and the
# sign-off comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(FUNC_SDC)
# Port budgets count from the mean clock arrival, so the registers' clock is taken as ideal here.
set_clock_latency 0 [all_clocks]

# BUILD
synthesize -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt

# THRESHOLD SHARE
set counts [dict create]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} continue
    dict incr counts $flavour
}
set total 0
dict for {flavour count} $counts { incr total $count }
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / max($total, 1)}]
set report [open $out/vt_share.rpt w]
dict for {flavour count} $counts { puts $report [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]] }
close $report
puts [format "SLVT share %.1f%% of %d cells (limit %s%%)" $share $total $env(SLVT_MAX_PCT)]
if {$share > $env(SLVT_MAX_PCT)} { error "SLVT share over the limit" }
