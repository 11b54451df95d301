set_thread_count $::env(THREADS)
set input $::env(CELL_REPORT_INPUT)
set limit $::env(SLVT_MAX_PCT)
if {![file exists $input]} { error "$input does not exist" }

# DATABASE
# A DEF needs the kit's views; the database holds its own.
switch -glob -- $input {
    *.odb { read_db $input }
    *.def {
        read_lef $::env(TECH_LEF)
        foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
        read_def $input
    }
    default { error "$input is neither a database nor a DEF" }
}
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$input holds no design" }
if {[info exists ::env(CELL_REPORT_CASE)] && $::env(CELL_REPORT_CASE) ne ""} {
    puts "Case: $::env(CELL_REPORT_CASE)"
    source $::env(CELL_REPORT_CASE)
}
if {![string is double -strict $limit] || $limit < 0 || $limit > 100} { error "SLVT limit '$limit' is no percentage" }

# COUNT
# Taps, fill and decap are physical only and are not counted as cells. Spare cells are counted apart,
# and the shares are of the other cells.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set count [dict create cells 0 sequential 0 R 0 L 0 SL 0 other 0 macros 0 physical 0 unplaced 0 spares 0]
set area [dict create cells 0.0 SL 0.0 macros 0.0 spares 0.0]
set dbu [$block getDbUnitsPerMicron]
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr count macros
        dict set area macros [expr {[dict get $area macros] + $cell_area}]
        continue
    }
    if {[$master getType] in $physical_types || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        dict incr count physical
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        dict incr count spares
        dict set area spares [expr {[dict get $area spares] + $cell_area}]
        if {![$inst isPlaced]} { dict incr count unplaced }
        continue
    }
    dict incr count cells
    dict set area cells [expr {[dict get $area cells] + $cell_area}]
    if {[$master isSequential]} { dict incr count sequential }
    if {![$inst isPlaced]} { dict incr count unplaced }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr count $flavour
        if {$flavour eq "SL"} { dict set area SL [expr {[dict get $area SL] + $cell_area}] }
    } else {
        dict incr count other
        dict set others $name 1
    }
}
set cells [dict get $count cells]
if {$cells == 0} { error "$input holds no standard cells" }

# TABLE
proc share {part} { return [expr {100.0 * $part / $::cells}] }
set slvt [share [dict get $count SL]]
puts "Cells of [$block getName] in $input"
puts [format "%-28s %8s %8s" item count share]
puts [format "%-28s %8d %7.1f%%" "standard cells" $cells 100.0]
puts [format "%-28s %8d %7.1f%%" "  sequential" [dict get $count sequential] [share [dict get $count sequential]]]
puts [format "%-28s %8d %7.1f%%" "  RVT" [dict get $count R] [share [dict get $count R]]]
puts [format "%-28s %8d %7.1f%%" "  LVT" [dict get $count L] [share [dict get $count L]]]
puts [format "%-28s %8d %7.1f%%" "  SLVT" [dict get $count SL] $slvt]
if {[dict get $count other]} {
    puts [format "%-28s %8d %7.1f%%" "  other" [dict get $count other] [share [dict get $count other]]]
    puts "    [join [dict keys $others] { }]"
}
puts [format "%-28s %8d" "spare cells" [dict get $count spares]]
puts [format "%-28s %8d" "  not placed" [dict get $count unplaced]]
puts [format "%-28s %8d" "macros" [dict get $count macros]]
puts [format "%-28s %8d" "taps, fill and decap" [dict get $count physical]]
puts [format "%-28s %8.1f um2" "standard-cell area" [dict get $area cells]]
puts [format "%-28s %8.1f um2" "  SLVT area" [dict get $area SL]]
puts [format "%-28s %8.1f um2" "spare-cell area" [dict get $area spares]]
puts [format "%-28s %8.1f um2" "macro area" [dict get $area macros]]

if {$slvt > $limit} {
    puts [format "FAIL SLVT share %.2f%% is over the limit of %s%%" $slvt $limit]
    exit 1
}
puts [format "PASS SLVT share %.2f%% is within the limit of %s%%" $slvt $limit]
