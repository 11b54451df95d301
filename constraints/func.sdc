# Times in ps, loads in fF.

# MODE
# Functional mode: the clock muxes pass the functional clocks, and the regional gates follow their
# enable registers rather than the scan enable.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the tester clock is held low, and no mux passes it.
set_case_analysis 0 [get_ports scan_clk]

# CLOCKS
# The speed grade sets clk_core's period, in ps, and every crossing and reset bound below follows it.
set clk_core_period 1111
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name clk_host -period 2000 [get_ports clk_host]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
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

# Port budgets count from the mean arrival of each clock at its registers.
source /opt/signoff/sdc.tcl

# HOST STREAM (clk_host)
set host_clock [at_mean_arrival clk_host]
set host_in [get_ports -filter "direction == input" host_*]
set host_out [get_ports -filter "direction == output" host_*]
set_input_delay {*}$host_clock -max 900 $host_in
set_input_delay {*}$host_clock -min 0 $host_in
set_output_delay {*}$host_clock -max 900 $host_out
set_output_delay {*}$host_clock -min 0 $host_out

# TRIGGER AND BLOCK-ACK (clk_core)
set core_clock [at_mean_arrival clk_core]
set west_in [get_ports -filter "direction == input" {trig_* ba_*}]
set west_out [get_ports -filter "direction == output" {trig_* ba_*}]
set_input_delay {*}$core_clock -max 555 $west_in
set_input_delay {*}$core_clock -min 0 $west_in
set_output_delay {*}$core_clock -max 555 $west_out
set_output_delay {*}$core_clock -min 0 $west_out

# A-MPDU EGRESS AND REPORT (clk_core)
set east_in [get_ports -filter "direction == input" {amp_* rpt_*}]
set east_out [get_ports -filter "direction == output" {amp_* rpt_*}]
set_input_delay {*}$core_clock -max 445 $east_in
set_input_delay {*}$core_clock -min 0 $east_in
set_output_delay {*}$core_clock -max 445 $east_out
set_output_delay {*}$core_clock -min 0 $east_out

# REGISTER PORT (clk_reg)
set reg_clock [at_mean_arrival clk_reg]
set reg_in [get_ports -filter "direction == input" reg_*]
set reg_out [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg_clock -max 5000 $reg_in
set_input_delay {*}$reg_clock -min 0 $reg_in
set_output_delay {*}$reg_clock -max 5000 $reg_out
set_output_delay {*}$reg_clock -min 0 $reg_out

# SCAN PORTS
# In functional mode scan_en holds every chain in capture, so the chain ends carry no data and the
# tester holds scan_in low. Shift mode times both against scan_clk.
set_case_analysis 0 [get_ports scan_in*]
# scan_out carries the last chain flop's state, which nothing outside reads in functional mode. It is
# timed to clk_core with the egress budget, the tightest of the block, so that the flop keeps a
# required time.
set scan_out [get_ports scan_out*]
set_output_delay {*}$core_clock -max 445 $scan_out
set_output_delay {*}$core_clock -min 0 $scan_out

# RESETS
# The resets are asynchronous at the pins and reach only their two-stage synchronisers. The bound
# keeps the assertion within one core cycle of the pin; the release is synchronised, so no hold
# check applies.
set resets [get_ports {rst_core_n rst_host_n rst_reg_n}]
set_max_delay $clk_core_period -ignore_clock_latency -from $resets
# See above: asynchronous assertion, synchronised release.
set_false_path -hold -from $resets

# CROSSINGS
# Every crossing between the three functional clocks passes a Gray-coded pointer, a toggle or a
# held word through a two-stage synchroniser. The bound keeps the skew between the bits of one
# word within the fastest period, and hold does not apply between unrelated clocks.
foreach launch {clk_core clk_host clk_reg} {
    foreach capture {clk_core clk_host clk_reg} {
        if {$launch eq $capture} continue
        set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        # See above: unrelated clocks have no hold relation.
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
