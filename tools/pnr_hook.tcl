# Sourced by flow/settings.tcl. Under --no-guess each stage ends on the checks named here. Unnamed,
# check_run keeps every check that suits the design's state, so placed stages name theirs; setup and
# limits wait for the clock tree. Unconstrained endpoints are judged by the flow's own check, which
# also accepts those that a set_max_delay bounds, so "timed" is not named.
set stage_checks {
    floorplan    {}
    scan_swap    {}
    pdn          {power_grid}
    global_place {clocked}
    scan_stitch  {clocked}
    spares       {clocked}
    place        {placement power_grid clocked}
    cts          {placement power_grid clocked}
    route        {placement power_grid clocked routed}
    eco          {placement power_grid clocked routed}
    final        {placement power_grid clocked routed route_violations}
    metal_eco    {placement power_grid clocked routed route_violations}
}
set checks [dict get $stage_checks $::env(STAGE)]
if {[llength $checks]} {
    check_run $checks
}
