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
reason = "asynchronous reset pins, each through a two-stage synchroniser in every domain that reads it and used synchronously"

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
reason = "held stable while the acknowledge is up, and the register side takes it only on the synchronised acknowledge of its own request, because after a reset or an abandoned access the port starts nothing until a late acknowledge is past"

# BUILT FILES
# The hand-off views of both grades, the spare islands and the feed points that the IR check reads come
# from the same build as the layout. The 1 GHz constraints and design file are written from the 900 MHz
# ones (make grade_files).
[[rebuilt]]
committed = "views/knutsford_qm.lef"
built = "$flow/views/knutsford_qm.lef"

[[rebuilt]]
committed = "views/knutsford_qm_*.lib"
built = "$flow/views/knutsford_qm_*.lib"

# The top constraints and the chain description, written by make built_views.
[[rebuilt]]
committed = "views/knutsford_qm_*.sdc"
built = "$flow/views/knutsford_qm_*.sdc"

[[rebuilt]]
committed = "views/scan_chains.txt"
built = "$flow/views/scan_chains.txt"

[[rebuilt]]
committed = "views/spare_islands.txt"
built = "$flow/spares/spare_islands.txt"

[[rebuilt]]
committed = "signoff/supply_points.toml"
built = "$flow/pdn/supply_points.toml"

[[rebuilt]]
committed = "constraints/func_1ghz.sdc"
built = "$flow/grade/func_1ghz.sdc"

[[rebuilt]]
committed = "design_1ghz.json"
built = "$flow/grade/design_1ghz.json"
