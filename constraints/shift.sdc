# Times in ps, loads in fF.

# MODE
# Shift mode: every clock mux passes scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes its scan input, and the regional gates are held open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the muxes pass scan_clk alone, so the functional clock pins are held out of timing.
set_case_analysis 0 [get_ports {clk_core clk_host clk_reg}]

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ON-CHIP VARIATION
# 5% on every cell and net, early and late, on clock and data paths.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The memories have a single typical view, so they take 10% each way.
set memories [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Port budgets count from the mean arrival of scan_clk at its registers.
source /opt/signoff/sdc.tcl

# PORTS (scan_clk)
# Every port has the tester's budget, the functional ones too, since capture cycles are not timed here.
set scan_clock [at_mean_arrival scan_clk]
set inputs [delete_from_list [all_inputs] [get_ports {scan_clk clk_core clk_host clk_reg}]]
set_input_delay {*}$scan_clock -max 3000 $inputs
set_input_delay {*}$scan_clock -min 0 $inputs
set_output_delay {*}$scan_clock -max 3000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]
