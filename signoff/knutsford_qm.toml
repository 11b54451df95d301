include = ["signoff/knutsford_qm.limits.toml", "signoff/supply_points.toml"]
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

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

# CLOCK-GATE CHECKS
# The main bench with the regional gate rules bound into the design: each enable follows its region's work,
# and the trigger opens the assembler and payload gates on the next edge (tb/README.rst, Clock-gate checks).
[[extra_bench]]
top = "knutsford_qm_tb"
files = ["macros/fakeram_256x128.sv", "macros/fakeram_256x64.sv", "macros/fakeram7_256x32.sv", "macros/fakeram7_64x256.sv", "macros/fakeram7_128x64.sv", "macros/fakeregfile_64x64.sv", "macros/fakeregfile_32x46.sv", "tb/qm_reference.sv", "tb/knutsford_qm_tb.sv", "tb/region_gate_checks.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=idle", "+test=latency", "+test=reset_core", "+test=workload"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

# PORTS WITHOUT A FUNCTIONAL BUDGET
# Clock, reset and scan pins are driven and loaded like every other port. In functional mode scan_out
# takes the egress budget, and the others carry no data budget.
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, so bits 1:0 are ignored (interface specification, Ports)"

[[allow]]
what = "unread_input"
names = ["trig_data[17]", "trig_data[34]", "trig_data[35]", "trig_data[36]", "trig_data[37]", "trig_data[38]", "trig_data[39]", "trig_data[40]", "trig_data[41]", "trig_data[42]", "trig_data[43]", "trig_data[44]", "trig_data[45]", "trig_data[46]", "trig_data[47]", "trig_data[48]", "trig_data[49]", "trig_data[50]", "trig_data[51]", "trig_data[52]", "trig_data[53]", "trig_data[54]", "trig_data[55]", "trig_data[56]", "trig_data[57]", "trig_data[58]", "trig_data[59]", "trig_data[60]", "trig_data[61]", "trig_data[62]", "trig_data[63]"]
reason = "reserved bits of the trigger word and the 80 MHz segment bit of the RU allocation, which the budget does not use (interface specification, Trigger)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_host_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its own two-stage synchroniser and used synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_data_fifo.read_gray_q", "u_data_fifo.write_gray_q", "u_desc_fifo.read_gray_q", "u_desc_fifo.write_gray_q"]
reason = "Gray-coded pointers of the two-clock buffers"

[[crossing]]
scheme = "synchroniser"
from = ["u_data_fifo.u_read_flush.phase_q", "u_data_fifo.u_write_flush.phase_q", "u_desc_fifo.u_read_flush.phase_q", "u_desc_fifo.u_write_flush.phase_q"]
reason = "flush phase pairs, which step one bit at a time (plan, Clocks, resets and modes)"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_q", "u_register_bridge.ack_q"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.addr_q", "u_register_port.wdata_q", "u_register_port.write_q"]
reason = "held stable while the request is up; the core side takes them after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.rdata_q"]
reason = "held stable while the acknowledge is up; the register side takes it after the synchronised acknowledge"

# BUILT FILES OF THE BASE
# The hand-off views of release 1.2 come from the metal-only change laid on this build, so its own
# configuration holds them (signoff/knutsford_qm_tid_map_eco.toml). The spare islands and the feed points
# come from this build's stages, which the change does not touch.
[[rebuilt]]
committed = "views/spare_islands.txt"
built = "$flow/spares/spare_islands.txt"

# The feed points that the IR check reads are generated from the power grid of the same build.
[[rebuilt]]
committed = "signoff/supply_points.toml"
built = "$flow/pdn/supply_points.toml"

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
needs = ["$flow/final/knutsford_qm.odb", "$flow/final/knutsford_qm_TT.spef", "$flow/idle_power/idle.vcd", "$flow/idle_power/netlist.v"]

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
