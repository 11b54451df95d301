source [file join [file dirname [info script]] settings.tcl]

load_stage scan_swap

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, sparse M5 and M6 straps, and the M8 and M9 mesh that carries the block's
# supply pins. M6 and M8 both run east to west, so their straps are set apart and the mesh comes
# down on the M5 straps where they cross; M7 stays free for signals apart from those via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
# Each M8 strap lies midway between two M6 straps, so that its via stacks stay clear of the M5 to
# M6 vias.
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch * 3 / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's rules ask 45 nm between V6 cuts where its LEF says 34, and pdngen packs the V8 array
# too tightly for the GDS check; both cut pitches are set by hand. A stack across the whole M8 strap
# leaves M6 pads taller than the deck's 0.64 um and V7 cuts beyond the M7 pad, so its rows are capped.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MEMORY GRIDS
# The memories' supply pins are M4 stripes across their whole width; M5 straps over each memory
# join them to the mesh.
# The grid's halo is half the rows' keep-out, so the core straps still reach the last rail beside
# each memory.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name memories -macro -cells {fakeram.*} -voltage_domains CORE \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid memories -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch \
    -offset [expr {$macro_m5_pitch / 2}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

# The two-clock buffers' register files draw about as much as a payload bank on a sixth of its
# area or less, so their straps are four times as dense. Wider straps would need via arrays of
# several columns, which the deck's via width rule flags on M7.
# Their M4 supply pins stop 96 nm inside the outline, while strap offsets count from the outline.
# A strap that overhangs the pin ends loses all its M4 vias, so each register file type gets its own
# grid, with as many straps as fit over the pins and the set centred on the outline.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strap_width [expr {round($macro_m5_width * $dbu)}]
set strap_spacing [expr {round($regfile_m5_pitch * $dbu) / 2}]
set register_files {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match fakeregfile* [$master getName]]} {
        dict set register_files [$master getName] $master
    }
}
dict for {name master} $register_files {
    set outline [$master getWidth]
    set inset 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set box [$mterm getBBox]
        set inset [expr {max($inset, [$box xMin], $outline - [$box xMax])}]
    }
    set straps [expr {(($outline - 2 * $inset - $strap_width) / $strap_spacing + 1) / 2 * 2}]
    set offset [expr {($outline - ($straps - 1) * $strap_spacing) / 2}]

    define_pdn_grid -name $name -macro -cells [list "^$name\$"] -voltage_domains CORE \
        -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
    add_pdn_stripe -grid $name -layer M5 -width $macro_m5_width -pitch $regfile_m5_pitch \
        -offset [expr {double($offset) / $dbu}] -number_of_straps [expr {$straps / 2}]
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}
    add_pdn_connect -grid $name -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
}

# A via that does not fit is dropped with a warning alone, so any entry in the report ends the stage.
set failed_vias [file join $::build pdn failed_vias.rpt]
file mkdir [file dirname $failed_vias]
file delete $failed_vias
pdngen -failed_via_report $failed_vias
if {[file exists $failed_vias]} { error "the power grid dropped vias; see $failed_vias" }

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr floating
        }
    }
}
if {$floating} { error "$floating supply pins are unconnected" }

source [file join [file dirname [info script]] supply_points.tcl]

save_stage pdn
