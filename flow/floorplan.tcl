source [file join [file dirname [info script]] settings.tcl]

read_kit
read_verilog [file join $::env(SYNTH_DIR) $design.v]
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $core_size core_width core_height
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floor plan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
          $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source [file join $platform openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Rows are filled west to east, so positions round up to the grid, and the east edge of the placed
# macro is returned. Pins sit on the west edge of an R0 macro and on the east edge of an MY one.
proc place_fixed {inst x y orientation} {
    set x [snap $x $::macro_x_grid]
    place_macro -macro_name [$inst getName] -orientation $orientation \
        -location [list $x [snap $y $::macro_y_grid]]
    $inst setPlacementStatus FIRM
    return [expr {$x + [lindex [macro_size $inst] 0]}]
}

# Payload banks in index order, whatever the separator of the netlist.
set banks [macros_of fakeram_256x128]
set banks [lsort -integer -command {apply {{a b} {
    regexp {g_bank\\?\[(\d+)} [$a getName] -> i
    regexp {g_bank\\?\[(\d+)} [$b getName] -> j
    expr {$i - $j}
}}} $banks]
if {[llength $banks] != 8} { error "expected 8 payload banks, found [llength $banks]" }

# South row: four facing pairs, back to back, pins into each pair channel.
set x [expr {$core_x0 + $west_band}]
foreach {west east} $banks {
    set x [place_fixed $west $x $core_y0 MY]
    set x [place_fixed $east [expr {$x + $pair_channel}] $core_y0 R0]
    set x [expr {$x + $back_gap}]
}
set south_row_end [expr {$x - $back_gap}]
if {$south_row_end > $core_x1 - $macro_halo} {
    error [format "payload row ends at %.1f um, beyond the core (%.1f um)" $south_row_end $core_x1]
}

# North row, from the west band: window RAM facing west, descriptor and link pairs, rate table
# facing east towards the walker and the framer.
set window [macros_of fakeram7_64x256]
set descriptors [macros_of fakeram_256x64]
set links [macros_of fakeram7_256x32]
set rate [macros_of fakeram7_128x64]
if {[llength $window] != 1 || [llength $descriptors] != 2 || [llength $links] != 2 || [llength $rate] != 1} {
    error "north row macros missing: window [llength $window], descriptors [llength $descriptors],\
           links [llength $links], rate [llength $rate]"
}
proc place_north {inst x orientation} {
    lassign [macro_size $inst] width height
    return [place_fixed $inst $x [expr {floor(($::core_y1 - $height) / $::macro_y_grid + 1e-6) * $::macro_y_grid}] $orientation]
}
set x [expr {$core_x0 + $west_band}]
set x [place_north [lindex $window 0] $x R0]
foreach pair [list $descriptors $links] {
    set x [place_north [lindex $pair 0] [expr {$x + $back_gap}] MY]
    set x [place_north [lindex $pair 1] [expr {$x + $pair_channel}] R0]
}
set queue_row_end $x
set x [place_north [lindex $rate 0] [expr {$x + $back_gap}] MY]
set north_row_end $x
puts [format "Floor plan: payload row %.1f to %.1f um, north row %.1f to %.1f um, core centre %.1f um" \
          [expr {$core_x0 + $west_band}] $south_row_end [expr {$core_x0 + $west_band}] $north_row_end \
          [expr {($core_x0 + $core_x1) / 2}]]

# Two-clock buffers at mid-west, pins facing the host pins.
set y [expr {($core_y0 + $core_y1) / 2}]
foreach master {fakeregfile_64x64 fakeregfile_32x46} {
    set inst [macros_of $master]
    if {[llength $inst] != 1} { error "expected one $master, found [llength $inst]" }
    lassign [macro_size $inst] width height
    place_fixed $inst [expr {$core_x0 + $regfile_x}] $y R0
    set y [expr {$y - $height - $regfile_gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} { error "macro [$inst getName] is not placed" }
}

# HOLD BUFFER BANDS
# Half the sites next to every macro pin edge stay free, so that hold buffers at the SRAM inputs
# land beside their pins.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] eq "MY"} {
        set band [list [expr {$x1 + $macro_halo}] $y0 [expr {$x1 + $macro_halo + $hold_band}] $y1]
    } else {
        set band [list [expr {$x0 - $macro_halo - $hold_band}] $y0 [expr {$x0 - $macro_halo}] $y1]
    }
    create_blockage -region $band -max_density $hold_band_density
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every port stands where the block's hand-off abstract puts it, so that the top takes a new layout of
# the block without a change. The abstract's pin shapes are read back and placed one by one.
set channel [open $pin_places]
set pin ""
set shapes {}
while {[gets $channel line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set pin [expr {$name in {VDD VSS} ? "" : $name}]
        set layer ""
    } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> name]} {
        set layer $name
    } elseif {$pin ne "" && $layer ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        if {[dict exists $shapes $pin]} { error "$pin_places: $pin has more than one shape" }
        dict set shapes $pin [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
        set pin ""
    }
}
close $channel
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] isSpecial]} continue
    if {![dict exists $shapes $name]} { error "$pin_places has no pin $name" }
    lassign [dict get $shapes $name] layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -placed_status \
        -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    dict unset shapes $name
    incr placed
}
if {[dict size $shapes]} { error "$pin_places has pins that the netlist lacks: [dict keys $shapes]" }
puts "Pins: $placed placed from $pin_places"

save_stage floorplan
report_design_area
