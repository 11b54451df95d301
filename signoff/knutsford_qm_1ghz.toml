include = ["signoff/knutsford_qm_1ghz.limits.toml", "signoff/supply_points.toml", "signoff/block.toml"]
design = "design_1ghz.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/knutsford_qm.v"
def = "$flow/final/knutsford_qm.def"
gds = "$flow/final/knutsford_qm.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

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
plusargs = ["+test=idle +period_ns=1.0", "+test=latency +period_ns=1.0", "+test=reset_core +period_ns=1.0", "+test=workload +period_ns=1.0", "+test=reset_host +period_ns=1.0"]

# TABLE GATE
# A one-cycle core reset and register accesses right after it, during it and pending across it, with the
# clock-gate checks bound in (tb/README.rst, Clock-gate checks).
[[extra_bench]]
top = "table_gate_tb"
files = ["macros/fakeram_256x128.sv", "macros/fakeram_256x64.sv", "macros/fakeram7_256x32.sv", "macros/fakeram7_64x256.sv", "macros/fakeram7_128x64.sv", "macros/fakeregfile_64x64.sv", "macros/fakeregfile_32x46.sv", "tb/qm_reference.sv", "tb/table_gate_tb.sv", "tb/region_gate_checks.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=one_cycle_reset +period_ns=1.0"]
