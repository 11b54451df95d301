source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_taps.tcl]

load_stage place {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc location {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    list [um $x] [um $y]
}

proc place_at {inst x y} {
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

proc new_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    place_at $inst $x $y
    return $inst
}

# Cells and nets never share a name: a SPEF reader takes a node such as NAME:12 for a pin of the
# instance NAME, and drops the net's parasitics.
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# ROOTS
# Each functional clock pin drives its mux alone. A buffer stands at each pin, every mux takes the
# fastest flavour of its cell since all insertion delay passes it, and the clk_core mux moves beside
# its pin at the root of the trunk.
set core [$block getCoreArea]
set root_x [expr {[um [$core xMin]] + 0.5}]
set other_roots {}
foreach port {clk_core clk_host clk_reg} {
    set net [[$block findBTerm $port] getNet]
    set mux [lsort -unique [lmap iterm [tree_loads $net] { $iterm getInst }]]
    if {[llength $mux] != 1} { error "$port reaches [llength $mux] cells, not its mux alone" }
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $clock_pin_buffer -net [$net getName] -location [list $root_x $pin_y] \
        -buffer_name clock_pin_buffer_$port -net_name clock_pin_$port
    regsub {_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] _ASAP7_75t_$clock_mux_flavour mux_cell
    replace_cell [$mux getName] $mux_cell
    if {$port eq "clk_core"} {
        set root_y $pin_y
        place_at $mux [expr {$root_x + 1.0}] $root_y
        set root_net [tree_output $mux]
    } else {
        dict set other_roots $port [tree_output $mux]
    }
}

# LOGIC CHANNEL
# The trunk runs along the middle of the channel between the south row, which stands on the core's
# lower edge, and the north row, which stands on its upper edge.
set south_top [um [$core yMin]]
set north_bottom [um [$core yMax]]
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                           [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
    if {[$box yMin] == [$core yMin]} { set south_top [expr {max($south_top, [um [$box yMax]])}] }
    if {[$box yMax] >= [$core yMax] - [dbu $macro_halo]} {
        set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
    }
}
set trunk_y [expr {($south_top + $north_bottom) / 2}]
set channel_low [expr {$south_top + $macro_halo}]
set channel_high [expr {$north_bottom - $macro_halo}]

# SINKS
set gates {}
set sinks [dict create always_on {}]
foreach iterm [tree_loads $root_net] {
    set inst [$iterm getInst]
    if {[regexp {u_gate_(\w+)\.u_cell$} [$inst getName] -> region]} {
        dict set gates $region $inst
        dict set sinks $region [tree_loads [tree_output $inst]]
    } else {
        dict lappend sinks always_on $iterm
    }
}
if {[lsort [dict keys $gates]] ne {assembler data_read payload queue reporter table}} {
    error "expected the four regional gates, the register table's and the data buffer's read gate on the trunk,\
           found [dict keys $gates]"
}

# MEMORY CLOCK PINS OFF
# The tree builder would give the memories a tree of their own, clocked well apart from the
# registers beside them. Their clock pins leave the tree now and get leaves of the register tree
# once it is built.
set memory_pins {}
dict for {group iterms} $sinks {
    set registers {}
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend memory_pins [list $group $iterm]
            $iterm disconnect
        } else {
            lappend registers $iterm
        }
    }
    dict set sinks $group $registers
}
dict for {port net} $other_roots {
    foreach iterm [tree_loads $net] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend memory_pins [list $port $iterm]
            $iterm disconnect
        }
    }
}

# GATES
# Each gate stands at the centre of its region's registers in the Manhattan sense, the point from
# which the farthest one is nearest, kept inside the logic channel. A regional gate's enable
# register stands beside it. The register table's gate and the data buffer's read gate have no
# enable register, since their enables come straight from the registers whose clock they stop.
proc clear_of_macros {x y} {
    foreach box $::keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                       [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
    }
    list $x $y
}

set enables {}
foreach inst [$block getInsts] {
    if {[regexp {^u_region_control\.enable_(\w+?)_q} [$inst getName] -> region]} { dict set enables $region $inst }
}

# The gate cell is barred from repair, and only this stage places it.
unset_dont_use $gate_cell
set taps {}
dict for {region gate} $gates {
    set sums {}
    set differences {}
    foreach iterm [dict get $sinks $region] {
        lassign [location $iterm] x y
        lappend sums [expr {$x + $y}]
        lappend differences [expr {$x - $y}]
    }
    set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
    set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
    set x [expr {($sum + $difference) / 2}]
    set y [expr {min(max(($sum - $difference) / 2, $channel_low), $channel_high)}]
    lassign [clear_of_macros $x $y] x y
    replace_cell [$gate getName] $gate_cell
    place_at $gate $x $y
    if {$region ni {table data_read}} {
        if {![dict exists $enables $region]} { error "no enable register for the $region gate" }
        place_at [dict get $enables $region] [expr {$x + 1.0}] $y
    }
    dict set taps $region [list $x $y [$gate findITerm CLK]]
}

# ALWAYS-ON TAPS
# The always-on registers fall into groups round the trunk (the input stages in the west, the
# register bridge and core registers in the north-east). Each group gets a tap at its centroid.
set points [lmap iterm [dict get $sinks always_on] { location $iterm }]
set by_x [lsort -real -index 0 $points]
set centres {}
for {set k 0} {$k < $always_on_taps} {incr k} {
    lappend centres [lindex $by_x [expr {int(($k + 0.5) * [llength $by_x] / $always_on_taps)}]]
}
for {set pass 0} {$pass < 20} {incr pass} {
    set groups [lrepeat $always_on_taps {}]
    set index 0
    foreach point $points {
        lassign $point x y
        set distances [lmap centre $centres { expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])} }]
        set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
        lset groups $nearest [concat [lindex $groups $nearest] $index]
        incr index
    }
    set centres [lmap group $groups {
        set x 0.0
        set y 0.0
        foreach i $group { set x [expr {$x + [lindex $points $i 0]}]; set y [expr {$y + [lindex $points $i 1]}] }
        list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    }]
}
set always_on [dict get $sinks always_on]
dict unset sinks always_on
for {set k 0} {$k < $always_on_taps} {incr k} {
    dict set sinks always_on_$k [lmap i [lindex $groups $k] { lindex $always_on $i }]
    dict set taps always_on_$k [list {*}[clear_of_macros {*}[lindex $centres $k]] {}]
}

# The read clocks of the two-clock buffers join the nearest always-on group.
set memory_pins [lmap entry $memory_pins {
    lassign $entry group iterm
    if {$group eq "always_on"} {
        lassign [location $iterm] x y
        set distances {}
        for {set k 0} {$k < $always_on_taps} {incr k} {
            lassign [dict get $taps always_on_$k] tap_x tap_y
            lappend distances [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        }
        set group always_on_[lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    }
    list $group $iterm
}]

# TRUNK
# The root buffer stands beside the mux. The spine buffers follow east along the channel, the first
# half a pitch from the root, up to the easternmost tap.
set east 0.0
dict for {name tap} $taps { set east [expr {max($east, [lindex $tap 0])}] }
set trunk_cells {}
set trunk_nets {}
set spine {}
set feed $root_net
set x [expr {$root_x + 2.0}]
set y $root_y
for {set index 0} {$index == 0 || $x < $east - $trunk_pitch / 4} {incr index} {
    set cell [new_cell clock_trunk_buffer_$index $trunk_buffer $x $y]
    set net [new_net clock_trunk_$index]
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $net
    lappend trunk_cells $cell
    lappend trunk_nets $net
    lappend spine [list $x $net]
    set feed $net
    set x [expr {$index == 0 ? $root_x + $trunk_pitch / 2 : $x + $trunk_pitch}]
    set y $trunk_y
}

# TAPS
# A tap joins the spine net of the stretch it lies on. A gate's clock pin hangs on the spine itself;
# an always-on group gets a tap buffer whose net the tree builder takes as a root.
set tree_nets {}
dict for {name tap} $taps {
    lassign $tap x y pin
    set feed [lindex $spine 0 1]
    foreach stretch $spine {
        if {[lindex $stretch 0] <= $x} { set feed [lindex $stretch 1] }
    }
    if {$pin ne ""} {
        $pin connect $feed
        dict set tree_nets $name [tree_output [$pin getInst]]
    } else {
        set cell [new_cell clock_tap_buffer_$name $tap_buffer $x $y]
        set net [new_net clock_tap_$name]
        [$cell findITerm A] connect $feed
        [$cell findITerm Y] connect $net
        foreach iterm [dict get $sinks $name] {
            $iterm disconnect
            $iterm connect $net
        }
        lappend trunk_cells $cell
        dict set tree_nets $name $net
    }
}

# TRUNK WIRES
# Minimum width and double spacing on M6 and M7, since the kit allows no double width there.
lassign $trunk_layers trunk_bottom trunk_top
create_ndr -name clock_trunk -width *1 -spacing [list M1:M9 *1 $trunk_bottom:$trunk_top *$trunk_spacing]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $trunk_bottom-$trunk_top [lmap net $trunk_nets { $net getName }]
detailed_placement

# LOCAL TREES
# One tree below each gate and each always-on tap, and the clk_host and clk_reg trees below their
# muxes. The scan clock gets buffered as far as the three muxes.
set_wire_rc -clock -layer $cts_clock_layer
set roots [concat [dict values $tree_nets] [dict values $other_roots] [[$block findBTerm scan_clk] getNet]]
clock_tree_synthesis -clk_nets [lmap net $roots { $net getName }] \
    -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# MEMORY CLOCK PINS ON
# Each memory clock pin gets a leaf of its own, the tree's largest buffer, on the same input as the
# nearest leaf buffer of its group's tree, so the pin is clocked at the registers' arrival. A copy of
# that leaf buffer would be too small for the memory's clock pin (25 fF) where the leaf drives few
# registers. The new leaf stands at the memory's pin, just clear of its halo, so that the wire from
# the nearest leaf carries the buffer's input and not the pin: the data register file's read pin lies
# 48 um from the nearest leaf of its tree, and driven across that wire it came 42 ps late.
dict for {port net} $other_roots { dict set tree_nets $port $net }
set memory_leaves 0
set memory_feeds {}
foreach entry $memory_pins {
    lassign $entry group iterm
    set box [$iterm getBBox]
    set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest ""
    set distance Inf
    set nets [list [dict get $tree_nets $group]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set leaf 0
        foreach load [tree_loads $net] {
            set inst [$load getInst]
            if {[is_tree_cell $inst]} {
                lappend nets [tree_output $inst]
            } elseif {[[$inst getMaster] isSequential]} {
                set leaf 1
            }
        }
        if {!$leaf} continue
        set driver [driver_of $net]
        lassign [location $driver] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) < $distance} {
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            set nearest [$driver getInst]
        }
    }
    if {$nearest eq ""} { error "no leaf of the $group tree for [[$iterm getInst] getName]" }
    incr memory_leaves
    set macro [[$iterm getInst] getBBox]
    set master [[ord::get_db] findMaster [lindex $cts_buffers end]]
    if {$pin_x - [um [$macro xMin]] < [um [$macro xMax]] - $pin_x} {
        set leaf_x [expr {[um [$macro xMin]] - $macro_halo - [um [$master getWidth]]}]
    } else {
        set leaf_x [expr {[um [$macro xMax]] + $macro_halo}]
    }
    set leaf_y [expr {min(max($pin_y, [um [$core yMin]]), [um [$core yMax]] - [um [$master getHeight]])}]
    set leaf [new_cell clock_memory_leaf_$memory_leaves [lindex $cts_buffers end] $leaf_x $leaf_y]
    [$leaf findITerm A] connect [[$nearest findITerm A] getNet]
    [$leaf findITerm Y] connect [new_net clock_memory_$memory_leaves]
    $iterm connect [[$leaf findITerm Y] getNet]
    lappend memory_feeds [[driver_of [[$nearest findITerm A] getNet]] getInst]
}

# The tree builder sized each buffer for the loads it had, before the memory leaves hung on its net
# with tens of um of wire. A buffer that now feeds a memory leaf takes the tree's largest buffer: the
# data read gate's tree fed the data register file's read leaf, 53 um away, from a BUFx4, and the pin
# came 28 ps after its group's mean.
set largest [[ord::get_db] findMaster [lindex $cts_buffers end]]
foreach feed [lsort -unique $memory_feeds] {
    if {[is_tree_cell $feed] && [[$feed getMaster] getName] ne [$largest getName]} {
        puts "memory leaf feed [$feed getName]: [[$feed getMaster] getName] -> [$largest getName]"
        $feed swapMaster $largest
    }
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from each clock's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func
estimate_parasitics -placement

# EARLIER FEEDS
# The group that comes out latest moves its tap to the spine net one stretch nearer the root, with
# one spine buffer less ahead of it, for as long as that brings its own mean arrival down. The extra
# load slows the others on that stretch, so the moves are then taken back to the point where the
# latest mean arrival of all groups was lowest. The trees below the taps stay as they are, so a
# group's mean moves with the arrival at its tap. Spine buffers left driving nothing at the east
# end go.
set spine_nets [lmap stretch $spine { lindex $stretch 1 }]
set offsets {}
dict for {name tap} [clock_taps] {
    lassign $tap clock pin
    if {$clock ne "clk_core"} continue
    set times [lmap iterm [tree_sinks [tree_output [$pin getInst]]] { late_arrival $iterm $clock }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set offsets $name [list $pin [expr {$mean - [late_arrival $pin clk_core]}]]
}
proc latest_mean {offsets} {
    set latest {"" -Inf}
    dict for {name entry} $offsets {
        lassign $entry pin offset
        set mean [expr {[late_arrival $pin clk_core] + $offset}]
        if {$mean > [lindex $latest 1]} { set latest [list $name $mean] }
    }
    return $latest
}
proc move_tap {pin net} {
    $pin disconnect
    $pin connect $net
    estimate_parasitics -placement
}
set moves {}
lassign [latest_mean $offsets] name best
set kept 0
while {1} {
    set pin [lindex [dict get $offsets $name] 0]
    set feed [$pin getNet]
    set stretch [lsearch -exact $spine_nets $feed]
    if {$stretch < 1} break
    set before [late_arrival $pin clk_core]
    move_tap $pin [lindex $spine_nets [expr {$stretch - 1}]]
    if {[late_arrival $pin clk_core] > $before - 1.0} {
        move_tap $pin $feed
        break
    }
    lappend moves [list $pin $feed]
    lassign [latest_mean $offsets] name latest
    if {$latest < $best} {
        set best $latest
        set kept [llength $moves]
    }
}
foreach move [lreverse [lrange $moves $kept end]] { move_tap {*}$move }
foreach move [lrange $moves 0 [expr {$kept - 1}]] {
    set pin [lindex $move 0]
    puts "Tap of [[$pin getInst] getName] moves to [[$pin getNet] getName]"
}
puts [format "Earlier feeds: %d taps moved, latest mean arrival %.1f ps" $kept $best]
while {[llength [tree_loads [lindex $spine_nets end]]] == 0} {
    set net [lindex $spine_nets end]
    set cell [[$net getFirstOutput] getInst]
    set spine_nets [lrange $spine_nets 0 end-1]
    set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
    set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $cell]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
}

# TAP DELAYS
# Every group's mean arrival at the slow corner is brought up to the latest group's. The clk_host and
# clk_reg trees join in behind their muxes, so that in shift mode, where scan_clk drives all three,
# no tree leads another.
foreach line [balance_taps $pad_cell $pad_trims $pad_tolerance] { puts $line }
foreach cell $trunk_cells { set_dont_touch [$cell getName] }
foreach net $trunk_nets { set_dont_touch [$net getName] }
set_dont_use $gate_cell
detailed_placement

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin_cts -hold_missed_only
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew -scenes func_slow
report_clock_skew -hold -scenes func_fast
foreach scene {func_slow shift_slow} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 5
}
foreach scene {func_fast shift_fast} {
    report_checks -path_delay min -scenes $scene -format end -group_path_count 5
}
report_tns
report_design_area

save_stage cts
