# Drawn by openroad from the DEF, since the router draws no picture.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Cells, memories and the clock network; the supply grid and other wires would hide them. The
# trunk and its taps are highlighted, the spare islands in a second colour, and the nets named in
# IMAGE_NETS, such as those that a metal-only change routed again, in a third.
proc draw {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true
    select -name "clock_trunk_*" -type Net -highlight 0
    select -name "clock_tap_*" -type Net -highlight 0
    select -name "spare_*" -type Inst -highlight 1
    if {[info exists ::env(IMAGE_NETS)]} {
        foreach net $::env(IMAGE_NETS) { select -name $net -type Net -highlight 2 }
    }
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
}
gui::show draw false
