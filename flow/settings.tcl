set design $::env(TOP)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM)
set_thread_count $::env(THREADS)
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    source $::env(PNR_HOOK)
}

# KIT
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set port_buffer_cell BUFx2_ASAP7_75t_R
set macro_x_grid 0.432   ;# site width and M5 pitch
set macro_y_grid 0.048   ;# M4 pitch, so macro pins land on tracks
set core_y_grid 2.160    ;# rows and M4 tracks both
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* ICG*}   ;# scan flops may be resized

# FLOOR PLAN
set core_utilization 0.54       ;# the specification's, which the kept outline is checked against
set core_aspect 1.6          ;# width over height, long side west to east
set core_margin 2.16         ;# die edge to core, for pins
# The outline is frozen at release 1.0's, which 54% gave at 900 MHz, so that the LEF abstract of
# every grade is the same. Utilization at the floor plan is then reported, not set.
set core_size {264.816 166.320}
set pin_places views/knutsford_qm.lef   ;# the hand-off abstract, whose pins the floor plan keeps
set west_band 40.0           ;# host ingress, crossing buffers, input stages, clock root
set pair_channel 12.0        ;# between the pin edges of a facing macro pair
set back_gap 0.2             ;# between macros placed back to back, clear of obstruction spacing
set macro_halo 2.0           ;# rows kept clear round every macro
set hold_band 3.0            ;# partly blocked strip along each macro pin edge, for hold buffers
set hold_band_density 50
set regfile_x 16.0           ;# two-clock buffers, from the west core edge
set regfile_gap 4.0
set tap_distance 25.0        ;# every cell within 12.5 um of a tap, against the kit's 30

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 10.8
set mesh_width 1.6           ;# M8 and M9
set mesh_pitch 5.4
set stack_rows 8             ;# cut rows of an M5 to M8 via stack, for M6 pads of 0.6 um
set macro_m5_width 0.12
set macro_m5_pitch 2.16
set regfile_m5_pitch 0.54
set feed_pitch 50.0          ;# the chip's supply points over the M9 straps

# SPARE CELLS
# One island: the gates that late fixes use, two scan flops and a high tie, with a low tie that holds
# every spare input. The kit has no two-input mux, so AO22 with an inverter serves.
set spare_flavour R
set spare_island {SDFHx1 2 XOR2x1 1 XNOR2x1 1 AOI22x1 1 OAI22x1 1 AO22x1 1 AOI21x1 1 OAI21x1 1
                  NAND2x1 2 NOR2x1 2 BUFx2 2 INVx2 2 TIEHIx1 1}
set spare_tie TIELOx1
set spare_length 1.62        ;# um, an island's row length
set spare_bin 2.16           ;# um, an island's bin, eight rows high
set spare_reach 30.0         ;# um from every cell to a spare of each kind, Manhattan
set spare_reach_kept 2.16    ;# um of the reach left for the moves of repair after the islands are fixed
set spare_seed_units {u_core_registers u_register_port u_region_control u_trigger_stage u_reporter}
set spare_clock_neighbours 16

# PLACEMENT
set place_density 0.62
set setup_margin 20          ;# ps kept in hand for the wires to come

# CLOCK TREE
# Every cell from the clock pins to the leaves is SLVT, which takes about a third off the insertion
# delay against LVT. They are about 1% of the cells.
set clock_pin_buffer BUFx4_ASAP7_75t_SL
set clock_mux_flavour SL
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_pitch 100.0        ;# um between spine buffers
set trunk_layers {M6 M7}
set trunk_spacing 2          ;# times the layers' own, at minimum width
set always_on_taps 2
set tap_buffer BUFx12f_ASAP7_75t_SL
set gate_cell ICGx4_ASAP7_75t_SL
set pad_cell BUFx2_ASAP7_75t_SL   ;# delay cells would not track the tree's buffers across corners
set pad_trims {BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set pad_tolerance 4          ;# ps below the latest group's mean arrival
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_max_skew 40          ;# ps within one local tree
set cts_clock_layer M5       ;# clock wires are estimated on M5, where the tree is routed
# Hold at FF is kept at 10 ps or more at sign-off, for what flat timing at the top takes off, so each
# stage repairs to a margin above that.
set hold_margin_cts 20       ;# ps, for the fast corner after extraction

# ROUTING
set route_adjustment 0.25
set route_iterations 64
set hold_margin_route 15     ;# ps at the fast corner on extracted wires

# ECO
set hold_margin_eco 20       ;# ps at the fast corner; sign-off's timer reads some SRAM inputs 6 ps worse

# SCAN
set scan_chains 16
set scan_balance 0.10
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set lockup_latch DLLx1_ASAP7_75t_R
set synchroniser_first_stage {*meta_q*}

# STAGES
proc stage_path {stage {extension odb}} {
    return [file join $::build $stage $::design.$extension]
}

# Every stage times both modes. Placement repairs at the slow corner alone; from the clock tree on,
# hold is judged at the fast corner too. A scene is one mode at one corner.
proc corner_libs {corner} {
    if {$corner eq "slow"} { return [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] }
    return [concat $::env(FAST_CELL_LIBS) $::env(FAST_MACRO_LIBS)]
}

proc read_kit {{corners slow}} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    foreach corner $corners {
        foreach lib [corner_libs $corner] { read_liberty $lib }
    }
    set ::corners $corners
}

# The scenes come before the constraints, which measure the clock tree's arrival once it is built.
proc read_constraints {} {
    foreach mode {func shift} {
        set_mode $mode
        foreach corner $::corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
        }
    }
    read_sdc -mode func $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_mode func
    source [file join $::platform setRC.tcl]
    set_dont_use $::dont_use
}

# Behind the clock tree the port budgets follow the tree's mean arrival.
proc load_stage {stage {corners slow}} {
    read_kit $corners
    read_db [stage_path $stage]
    if {$stage in {cts route eco final}} { set ::clock_tree_built 1 }
    read_constraints
}

proc save_stage {stage} {
    if {[llength [[ord::get_db_block] getGlobalConnects]]} { global_connect }
    file mkdir [file join $::build $stage]
    write_db [stage_path $stage]
    write_def [stage_path $stage def]
    write_verilog [stage_path $stage v]
}

# PORT BUFFERS
# A port's buffer is the one buffer or inverter on its net. Clock ports are left out: their buffers
# come with the clock tree.
proc clock_ports {} {
    set ports {}
    foreach mode {func shift} {
        set_mode $mode
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] { lappend ports [get_full_name $source] }
        }
    }
    set_mode func
    return $ports
}

proc port_buffers {} {
    set block [ord::get_db_block]
    set clocks [clock_ports]
    set buffers {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clocks} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set inst [[lindex $iterms 0] getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { lappend buffers $bterm $inst }
    }
    return $buffers
}

# Every timing endpoint must have a required time in both modes. The timer also lists endpoints that
# only an unclocked input reaches, such as the first stage of a reset synchroniser; a set_max_delay
# from that input bounds them, and they count as constrained when the mode times a path to them.
proc check_constraints {stage} {
    foreach mode {func shift} {
        set_mode $mode
        set report [file join $::build $stage unconstrained_$mode.rpt]
        check_setup -unconstrained_endpoints -verbose > $report
        set channel [open $report]
        set lines [split [read $channel] \n]
        close $channel
        set open {}
        foreach line $lines {
            if {![regexp {^\s+(\S+)$} $line -> name]} continue
            set object [get_pins -quiet $name]
            if {$object eq ""} { set object [get_ports -quiet $name] }
            set scene ${mode}_[lindex $::corners 0]
            if {$object eq "" || ![llength [find_timing_paths -to $object -path_delay max -scenes $scene]]} {
                lappend open $name
            }
        }
        if {[llength $open]} {
            error "[llength $open] unconstrained endpoints in $mode mode, first [lindex $open 0]; see $report"
        }
    }
    set_mode func
}
