source [file join [file dirname [info script]] settings.tcl]

load_stage scan_stitch
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

# ROWS
# Islands stand on a grid of bins, each the island's row length plus a gap wide and a whole number of
# rows high, counted from the core's lower left corner.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set columns [expr {int(floor(([um [$core xMax]] - $core_x0) / $spare_bin))}]
set levels [expr {int(floor(([um [$core yMax]] - $core_y0) / $spare_bin))}]
set rows_per_bin [expr {int(round($spare_bin / $row_height))}]

foreach row [$block getRows] {
    set index [expr {int(round(([um [lindex [$row getOrigin] 1]] - $core_y0) / $row_height))}]
    set box [$row getBBox]
    lappend row_spans($index) [list [um [$box xMin]] [um [$box xMax]]]
    set row_orient($index) [$row getOrient]
}

# ISLAND
# Cells are packed into rows of at most the island's length, widest first, so that a spare flop
# never straddles two rows.
set island_cells {}
foreach {cell count} $spare_island {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} { error "no cell ${cell}_ASAP7_75t_$spare_flavour" }
    for {set k 0} {$k < $count} {incr k} { lappend island_cells [list [um [$master getWidth]] $cell $k $master] }
}
set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_$spare_flavour]
lappend island_cells [list [um [$tie_master getWidth]] tie "" $tie_master]
set packed {}
foreach item [lsort -real -decreasing -index 0 $island_cells] {
    set width [lindex $item 0]
    set placed 0
    for {set row 0} {$row < [llength $packed]} {incr row} {
        set used [tcl::mathfunc::max 0 {*}[lmap cell [lindex $packed $row] { expr {[lindex $cell 0] + [lindex $cell 1]} }]]
        if {$used + $width <= $spare_length + 1e-6} {
            lset packed $row [concat [lindex $packed $row] [list [concat $used $item]]]
            set placed 1
            break
        }
    }
    if {!$placed} { lappend packed [list [concat 0.0 $item]] }
}
set island_rows [llength $packed]
if {$island_rows > $rows_per_bin || $spare_length > $spare_bin - $site_width} {
    error "an island of $island_rows rows of $spare_length um does not fit a bin of $spare_bin um"
}

# KEEP-OUTS
# Macros with their halos, hard blockages and every cell that is already fixed, row by row. The hold
# bands beside the memory pins are partial blockages, and islands may stand in them.
proc keep_out {x0 y0 x1 y1} {
    set first [expr {int(floor(($y0 - $::core_y0) / $::row_height + 1e-6))}]
    set last [expr {int(ceil(($y1 - $::core_y0) / $::row_height - 1e-6)) - 1}]
    for {set index $first} {$index <= $last} {incr index} { lappend ::row_blocked($index) [list $x0 $x1] }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        keep_out [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
            [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        keep_out [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    keep_out [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc span_free {index x0 x1} {
    if {![info exists ::row_spans($index)]} { return 0 }
    set inside 0
    foreach span $::row_spans($index) {
        lassign $span low high
        if {$x0 >= $low - 1e-6 && $x1 <= $high + 1e-6} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {[info exists ::row_blocked($index)]} {
        foreach span $::row_blocked($index) {
            lassign $span low high
            if {$x0 < $high - 1e-6 && $x1 > $low + 1e-6} { return 0 }
        }
    }
    return 1
}

proc island_fits {column level} {
    set x0 [expr {$::core_x0 + $column * $::spare_bin}]
    set x1 [expr {$x0 + $::spare_length}]
    set first [expr {$level * $::rows_per_bin}]
    for {set index $first} {$index < $first + $::island_rows} {incr index} {
        if {![span_free $index $x0 $x1]} { return 0 }
    }
    return 1
}

# CELLS TO COVER
# Every logic cell counts in the bin of its centre; taps and the port cells at the die's edge too,
# since they are cells that a change may have to reach. Global placement leaves a few cells over a
# macro, and legalisation will take them off it, so such a cell counts in the nearest bin whose centre
# is clear of every macro's halo.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                             [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}
proc bin_over_macro {column level} {
    set x [expr {$::core_x0 + ($column + 0.5) * $::spare_bin}]
    set y [expr {$::core_y0 + ($level + 0.5) * $::spare_bin}]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}
proc nearest_clear_bin {column level} {
    for {set radius 1} {$radius < $::columns + $::levels} {incr radius} {
        for {set dx -$radius} {$dx <= $radius} {incr dx} {
            set rest [expr {$radius - abs($dx)}]
            foreach dy [lsort -unique [list -$rest $rest]] {
                set c [expr {$column + $dx}]
                set l [expr {$level + $dy}]
                if {$c < 0 || $l < 0 || $c >= $::columns || $l >= $::levels} continue
                if {![bin_over_macro $c $l]} { return [list $c $l] }
            }
        }
    }
    error "no bin clear of the macros"
}

array set cells_in {}
array set cell_of_bin {}
set logic 0
set moved_off 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set column [expr {int(floor(([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $core_x0) / $spare_bin))}]
    set level [expr {int(floor(([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $core_y0) / $spare_bin))}]
    set column [expr {min(max($column, 0), $columns - 1)}]
    set level [expr {min(max($level, 0), $levels - 1)}]
    if {[bin_over_macro $column $level]} {
        lassign [nearest_clear_bin $column $level] column level
        incr moved_off
    }
    if {[info exists cells_in($column,$level)]} { incr cells_in($column,$level) } else { set cells_in($column,$level) 1 }
    set cell_of_bin($column,$level) [$inst getName]
    incr logic
}

# Repair and later changes put cells where there were none, so every bin clear of the macros is
# covered, and a bin counts for its cells and one more.
array set weight {}
for {set column 0} {$column < $columns} {incr column} {
    for {set level 0} {$level < $levels} {incr level} {
        if {[bin_over_macro $column $level]} continue
        set weight($column,$level) 1
        if {[info exists cells_in($column,$level)]} { incr weight($column,$level) $cells_in($column,$level) }
    }
}

# Bins within reach of an island's bin, in the Manhattan sense. An island's cells lie up to one bin
# from the bin's centre, and so do the cells of a bin, so two bins come off the reach. Repair and
# legalisation move cells after the islands are fixed, so part of the reach is kept for them.
set reach_bins [expr {int(floor(($spare_reach - $spare_reach_kept) / $spare_bin)) - 2}]
set offsets {}
for {set dx -$reach_bins} {$dx <= $reach_bins} {incr dx} {
    for {set dy -$reach_bins} {$dy <= $reach_bins} {incr dy} {
        if {abs($dx) + abs($dy) <= $reach_bins} { lappend offsets $dx $dy }
    }
}

# GAIN
# An island's gain is the weight of the bins that it would bring within reach and that no island reaches yet.
array set gain {}
for {set column 0} {$column < $columns} {incr column} {
    for {set level 0} {$level < $levels} {incr level} {
        if {![island_fits $column $level]} continue
        set sum 0
        foreach {dx dy} $offsets {
            set key [expr {$column + $dx}],[expr {$level + $dy}]
            if {[info exists weight($key)]} { incr sum $weight($key) }
        }
        set gain($column,$level) $sum
    }
}
puts "Spare islands: [array size gain] free bins of $spare_bin um, [array size weight] bins to cover,\
      [array size cells_in] with cells, $moved_off cells counted off the macros"

array set covered {}
proc take_island {key} {
    lassign [split $key ,] column level
    foreach {dx dy} $::offsets {
        set bin [expr {$column + $dx}],[expr {$level + $dy}]
        if {[info exists ::covered($bin)] || ![info exists ::weight($bin)]} continue
        set ::covered($bin) 1
        lassign [split $bin ,] bin_column bin_level
        foreach {ex ey} $::offsets {
            set other [expr {$bin_column + $ex}],[expr {$bin_level + $ey}]
            if {[info exists ::gain($other)]} { incr ::gain($other) -$::weight($bin) }
        }
    }
    unset ::gain($key)
    lappend ::islands $key
}

proc nearest_free {x y} {
    set best ""
    set best_distance 1e9
    foreach key [lsort [array names ::gain]] {
        lassign [split $key ,] column level
        set distance [expr {abs($::core_x0 + ($column + 0.5) * $::spare_bin - $x) + abs($::core_y0 + ($level + 0.5) * $::spare_bin - $y)}]
        if {$distance < $best_distance} {
            set best $key
            set best_distance $distance
        }
    }
    return $best
}

# SEEDS
# The units where a late change is likeliest get an island at the centre of their cells first.
set islands {}
foreach unit $spare_seed_units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $unit.* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + [um $x]}]
        set sum_y [expr {$sum_y + [um $y]}]
        incr count
    }
    if {!$count} { error "no cells of $unit" }
    set key [nearest_free [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    if {$key eq ""} { error "no free bin for the island of $unit" }
    puts [format "Spare island at the centre of %s (%d cells): bin %s" $unit $count $key]
    take_island $key
}

# COVER
# Each further island goes where it brings the most cells within reach, ties to the lowest bin,
# until every cell is within reach of one.
while {1} {
    set best ""
    set best_gain 0
    foreach key [lsort -dictionary [array names gain]] {
        if {$gain($key) > $best_gain} {
            set best $key
            set best_gain $gain($key)
        }
    }
    if {$best eq ""} break
    take_island $best
}
set missed 0
foreach bin [lsort -dictionary [array names weight]] {
    if {[info exists covered($bin)]} continue
    incr missed
    lassign [split $bin ,] column level
    set cells [expr {[info exists cells_in($bin)] ? "$cells_in($bin) cells, among them $cell_of_bin($bin)" : "no cells"}]
    puts [format "Out of reach: bin %s at (%.1f, %.1f) um, %s" $bin \
              [expr {$core_x0 + ($column + 0.5) * $spare_bin}] [expr {$core_y0 + ($level + 0.5) * $spare_bin}] $cells]
}
if {$missed} { error "$missed bins clear of the macros are out of reach of every free bin" }

# CLOCKS OF THE SPARE FLOPS
# A spare flop takes the clock net of most of the registers nearest its island, so that it joins the
# tree that a change there would use, and sits in a gated region wherever the island does.
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend registers [list [um $x] [um $y] [[$inst findITerm CLK] getNet]]
}
proc island_clock {x y} {
    set near [lrange [lsort -real -index 0 [lmap register $::registers {
        lassign $register rx ry net
        list [expr {abs($rx - $x) + abs($ry - $y)}] $net
    }]] 0 [expr {$::spare_clock_neighbours - 1}]]
    set votes [dict create]
    foreach item $near { dict incr votes [lindex $item 1] }
    set best ""
    set best_votes 0
    foreach item $near {
        set net [lindex $item 1]
        if {[dict get $votes $net] > $best_votes} {
            set best $net
            set best_votes [dict get $votes $net]
        }
    }
    return $best
}

# A clock net is named in the list by its regional gate, or by the clock pin whose mux drives it.
proc clock_name {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {u_gate_(\w+)\.} [$inst getName] -> region]} { return "$region gate" }
        foreach input [$inst getITerms] {
            if {[$input isOutputSignal] || [$input getNet] eq "NULL"} continue
            foreach bterm [[$input getNet] getBTerms] {
                set port [$bterm getName]
                if {$port eq "clk_core"} { return "clk_core always-on" }
                if {[string match clk_* $port]} { return $port }
            }
        }
        return [$inst getName]
    }
    error "clock net [$net getName] has no driver"
}

# BUILD
# Every input of a spare is tied low by its island's tie cell, outputs are left open, and the cells
# are fixed. Logic spares are kept from repair; spare flops stay free, since the tree builder must
# hang them on a leaf.
file mkdir [file join $build spares]
# The list of islands is handed over; views/spare_islands.txt is its committed copy.
set report [open [file join $build spares spare_islands.txt] w]
puts $report "# Generated by flow/spares.tcl, the spares stage, with the islands as placed."
puts $report "# x and y are an island's lower left corner in um, from the die's origin. Every island is $spare_length um wide and"
puts $report "# $island_rows rows high, and holds [join [lmap {cell count} $spare_island { expr {$count > 1 ? "$count $cell" : $cell} }] {, }]"
puts $report "# and the ${spare_tie} spare_NN_tie_lo that ties their inputs. Its spare flops are on the named clock."
puts $report ""
puts $report [format "%-9s %9s %9s  %s" island x y clock]
set number 0
foreach key [lsort -dictionary $islands] {
    lassign [split $key ,] column level
    set x0 [expr {$core_x0 + $column * $spare_bin}]
    set first [expr {$level * $rows_per_bin}]
    set name [format spare_%02d $number]
    set clock [island_clock [expr {$x0 + $spare_length / 2}] [expr {$core_y0 + ($first + $island_rows / 2.0) * $row_height}]]
    set tie_net [odb::dbNet_create $block ${name}_tie_lo_net]
    for {set row 0} {$row < $island_rows} {incr row} {
        set index [expr {$first + $row}]
        set y [expr {$core_y0 + $index * $row_height}]
        foreach item [lindex $packed $row] {
            lassign $item offset width cell k master
            set inst_name [expr {$cell eq "tie" ? "${name}_tie_lo" : "${name}_${cell}_$k"}]
            set inst [odb::dbInst_create $block $master $inst_name]
            $inst setOrient $row_orient($index)
            $inst setLocation [dbu [expr {$x0 + $offset}]] [dbu $y]
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {$cell eq "tie"} {
                    $iterm connect $tie_net
                } elseif {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            if {![$master isSequential]} { $inst setDoNotTouch 1 }
        }
    }
    $tie_net setDoNotTouch 1
    puts $report [format "%-9s %9.3f %9.3f  %s" $name $x0 [expr {$core_y0 + $first * $row_height}] [clock_name $clock]]
    incr number
}
close $report
puts "Spare islands: $number islands, [expr {$number * [llength $island_cells]}] cells, $logic cells to cover"

save_stage spares
