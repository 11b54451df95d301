include = ["signoff/knutsford_qm_tid_map_eco.limits.toml", "signoff/supply_points.toml"]
design = "$eco/design.json"

# flow is the release 1.1 build that the ECO starts from, and eco the ECO's own folder in it.
[vars]
flow = "build/flow"
eco = "build/flow/eco_tid_map"

[files]
synth = "$eco/synth/knutsford_qm.v"
def = "$eco/final/knutsford_qm.def"
gds = "$eco/final/knutsford_qm.gds"

# METAL-ONLY CHANGE
# Every cell stays where it was, fill included, and the power mesh keeps its wires and vias. The netlist
# changes at the load-value pins of the TID_MAP bits whose reset value changes, and at the spare that
# gives three of them their value.
[frozen]
start = "$flow/final/knutsford_qm.def"
keep = ["base_layers", "placement", "clock_tree", "netlist", "logic", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
except = [
    # the spare AND that gives bit 4 of three pairs its load value
    "spare_42_AO22x1_0",
    # the AO32 in front of each changed bit, whose load-value pins move
    "_097215_", "_096517_", "_097234_", "_096093_", "_096073_", "_097216_", "_096090_", "_096518_", "_097229_",
    "_097235_", "_097353_", "_096094_", "_097230_", "_097236_", "_097360_", "_096095_", "_096074_", "_097217_",
    "_096077_", "_096542_", "_097231_", "_097345_", "_096546_", "_096082_",
    # the 24 TID_MAP bits whose reset value changes
    "u_core_registers.tid_map_q[3][0]", "u_core_registers.tid_map_q[6][0]", "u_core_registers.tid_map_q[11][0]",
    "u_core_registers.tid_map_q[14][0]", "u_core_registers.tid_map_q[2][1]", "u_core_registers.tid_map_q[3][1]",
    "u_core_registers.tid_map_q[4][1]", "u_core_registers.tid_map_q[6][1]", "u_core_registers.tid_map_q[10][1]",
    "u_core_registers.tid_map_q[11][1]", "u_core_registers.tid_map_q[12][1]", "u_core_registers.tid_map_q[14][1]",
    "u_core_registers.tid_map_q[10][2]", "u_core_registers.tid_map_q[11][2]", "u_core_registers.tid_map_q[12][2]",
    "u_core_registers.tid_map_q[14][2]", "u_core_registers.tid_map_q[2][4]", "u_core_registers.tid_map_q[3][4]",
    "u_core_registers.tid_map_q[4][4]", "u_core_registers.tid_map_q[6][4]", "u_core_registers.tid_map_q[10][4]",
    "u_core_registers.tid_map_q[11][4]", "u_core_registers.tid_map_q[12][4]", "u_core_registers.tid_map_q[14][4]"
]
reason = "release 1.2 changes the reset value of 24 TID_MAP bits (pairs 2, 3, 4 and 6 of each interface): each AO32 in front of one takes the other shared copy of its write-data bit, and spare_42_AO22x1_0 makes the copy that three of them lack"

# The change moves no cell and adds, removes or resizes none.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
files = ["macros/fakeram_256x128.sv", "macros/fakeram_256x64.sv", "macros/fakeram7_256x32.sv", "macros/fakeram7_64x256.sv", "macros/fakeram7_128x64.sv", "macros/fakeregfile_64x64.sv", "macros/fakeregfile_32x46.sv", "$eco/tb/qm_reference.sv", "$eco/tb/knutsford_qm_tb.sv", "$eco/tb/region_gate_checks.sv"]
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

# HAND-OFF VIEWS
# Release 1.2 hands off this layout, so the views are written from it. The abstract must stay release
# 1.1's byte for byte, since the change keeps pins, outline and blockages.
[[rebuilt]]
committed = "views/knutsford_qm.lef"
built = "$eco/views/knutsford_qm.lef"

[[rebuilt]]
committed = "views/knutsford_qm_*.lib"
built = "$eco/views/knutsford_qm_*.lib"

# The top constraints of both modes and the scan chain description, written from the same build.
[[rebuilt]]
committed = "views/knutsford_qm_*.sdc"
built = "$eco/views/knutsford_qm_*.sdc"

[[rebuilt]]
committed = "views/scan_chains.txt"
built = "$eco/views/scan_chains.txt"

# The islands as the base build placed them; the spares that the change uses are named in the ECO's run
# record and the integration notes.
[[rebuilt]]
committed = "views/spare_islands.txt"
built = "$flow/spares/spare_islands.txt"

# The feed points that the IR check reads are generated from the power grid of the base build.
[[rebuilt]]
committed = "signoff/supply_points.toml"
built = "$flow/pdn/supply_points.toml"
