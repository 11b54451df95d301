source [file join [file dirname [info script]] settings.tcl]

load_stage pdn

# PORT BUFFERS
# Each port's buffer is put at its pin, just inside the core, and held there (FIRM) through global
# placement. Left free, the placer slides it along its net towards the logic it feeds, since a
# buffer between a pin and a far sink costs the same wire anywhere on that line: the trigger's data
# buffers ended 95 to 140 um east of their west-edge pins, in the channels of the north memory row.
# The place stage legalises them beside their pins and holds them there for the later stages.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set core [$block getCoreArea]
set held 0
foreach {bterm inst} [port_buffers] {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} { error "port [$bterm getName] has no pin" }
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set_dont_touch [$inst getName]
    incr held
}
puts "Port buffers: $held held at their pins"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
