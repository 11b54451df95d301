include = ["signoff/knutsford_qm.limits.toml", "signoff/supply_points.toml", "signoff/block.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/knutsford_qm.v"
def = "$flow/final/knutsford_qm.def"
gds = "$flow/final/knutsford_qm.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CLOCK-GATE CHECKS
# The main bench with the clock-gate rules bound into the design: each regional enable follows its region's
# work, the trigger opens the assembler and payload gates on the next edge, and the data buffer's read gate
# follows its entries through the host reset's flushes (tb/README.rst, Clock-gate checks).
[[extra_bench]]
top = "knutsford_qm_tb"
files = ["macros/fakeram_256x128.sv", "macros/fakeram_256x64.sv", "macros/fakeram7_256x32.sv", "macros/fakeram7_64x256.sv", "macros/fakeram7_128x64.sv", "macros/fakeregfile_64x64.sv", "macros/fakeregfile_32x46.sv", "tb/qm_reference.sv", "tb/knutsford_qm_tb.sv", "tb/region_gate_checks.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=idle", "+test=latency", "+test=reset_core", "+test=workload", "+test=reset_host"]

# TABLE GATE
# A one-cycle core reset and register accesses right after it, during it and pending across it, with the
# clock-gate checks bound in (tb/README.rst, Clock-gate checks).
[[extra_bench]]
top = "table_gate_tb"
files = ["macros/fakeram_256x128.sv", "macros/fakeram_256x64.sv", "macros/fakeram7_256x32.sv", "macros/fakeram7_64x256.sv", "macros/fakeram7_128x64.sv", "macros/fakeregfile_64x64.sv", "macros/fakeregfile_32x46.sv", "tb/qm_reference.sv", "tb/table_gate_tb.sv", "tb/region_gate_checks.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=one_cycle_reset"]

# FAULTS
# Each fault damages the RTL or a built file in the copy that sign-off makes, and the project's own
# check must refuse it. CHECK_BUILT=1 runs a check on what is built, since the copy lacks the large
# files of the earlier stages and make would otherwise rebuild the flow.
[[fault]]
name = "floorplan_macro_turned"
build = "make fault_db FAULT_DB=$flow/floorplan/knutsford_qm.odb FAULT_SCRIPT=tests/faults/macro_turned.tcl"
command = "make check_floorplan BUILD=$flow CHECK_BUILT=1 THREADS=2"
says = "FAIL macro_legal"
needs = ["$flow/floorplan/knutsford_qm.odb", "$flow/scan_stitch/knutsford_qm.odb"]

[[fault]]
name = "floorplan_synchroniser_fanout"
build = "make fault_db FAULT_DB=$flow/scan_stitch/knutsford_qm.odb FAULT_SCRIPT=tests/faults/synchroniser_fanout.tcl"
command = "make check_floorplan BUILD=$flow CHECK_BUILT=1 THREADS=2"
says = "FAIL scan_synchronisers"
needs = ["$flow/floorplan/knutsford_qm.odb", "$flow/scan_stitch/knutsford_qm.odb"]

[[fault]]
name = "scan_shift_enable_tied"
build = "sed -i -f tests/faults/scan_enable_tied.sed $flow/place/knutsford_qm.v"
command = "make scan_shift BUILD=$flow CHECK_BUILT=1 THREADS=2"
says = "SCAN SHIFT FAIL"
needs = ["$flow/place/knutsford_qm.v"]

[[fault]]
name = "xcheck_amp_valid_reset"
patch = "tests/cases/xcheck_bad.patch"
command = "make xcheck THREADS=2"
says = "amp_valid unknown in"

[[fault]]
name = "idle_power_gate_open"
build = "tclsh tests/faults/gate_open.tcl $flow/idle_power"
command = "make idle_power BUILD=$flow CHECK_BUILT=1 THREADS=2"
says = "FAIL gate u_region_control.u_gate_payload.u_cell open in the idle window"
needs = ["$flow/final/knutsford_qm.odb", "$flow/final/knutsford_qm_SS.spef", "$flow/final/knutsford_qm_TT.spef", "$flow/idle_power/idle.vcd", "$flow/idle_power/netlist.v"]

[[fault]]
name = "clock_report_slow_tree"
build = "make fault_db FAULT_DB=$flow/final/knutsford_qm.odb FAULT_SCRIPT=tests/faults/slow_tree.tcl"
command = "make clock_report BUILD=$flow CHECK_BUILT=1 THREADS=2"
says = "FAIL clk_core payload insertion delay"
needs = ["$flow/final/knutsford_qm.odb", "$flow/final/knutsford_qm.def", "$flow/final/knutsford_qm_*.spef"]

[[fault]]
name = "cell_report_slvt"
build = "make fault_db FAULT_DB=$flow/place/knutsford_qm.odb FAULT_SCRIPT=tests/faults/slvt_cells.tcl"
command = "make cell_report BUILD=$flow CHECK_BUILT=1 THREADS=2"
says = "FAIL SLVT share"
needs = ["$flow/place/knutsford_qm.odb"]
