# SUPPLY FEED POINTS
# The chip feeds each rail on a square grid of feed_pitch over the block. Each grid point moves
# across to the middle of the nearest M9 strap of its net, which is where the bump's via lands.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set columns [expr {max(1, int(floor($die_width / $feed_pitch)))}]
set rows [expr {max(1, int(floor($die_height / $feed_pitch)))}]
set x_start [expr {($die_width - ($columns - 1) * $feed_pitch) / 2}]
set y_start [expr {($die_height - ($rows - 1) * $feed_pitch) / 2}]

set lines {}
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                 [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    if {![llength $straps]} { error "no M9 straps on $net_name" }
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$y_start + $row * $feed_pitch}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x_start + $column * $feed_pitch}]
            set best {}
            foreach strap $straps {
                lassign $strap strap_x y0 y1
                if {$y < $y0 || $y > $y1} continue
                set distance [expr {abs($strap_x - $x)}]
                if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $strap_x] }
            }
            if {$best eq {}} { error "no $net_name strap crosses y = $y" }
            lappend points [format {["M9", %.3f, %.3f]} [lindex $best 1] $y]
        }
    }
    lappend lines "sources.$net_name = \[[join $points {, }]\]"
    puts "Supply points: $net_name [llength $points] on a $feed_pitch um grid"
}

file mkdir [file join $build pdn]
set channel [open [file join $build pdn supply_points.toml] w]
puts $channel "\[power\]"
puts $channel [join $lines \n]
close $channel
