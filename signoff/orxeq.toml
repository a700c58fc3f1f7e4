# Sign-off configuration of the orxeq block
include = "signoff/orxeq.limits.toml"
design = "design.json"
patience = 4

# the flow's results folder; a trial build elsewhere is judged with -D results=...
[vars]
results = "build/orfs/results/asap7/orxeq/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/orxeq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orxeq_shift.sdc"]

# SRAMs: plain-write models with the LEF pin names
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "in scan mode each synchronizer passes its reset pin straight through, so the tester controls reset directly"

# AXI4-Lite details that the interface fixes
[[allow]]
what = "constant_output"
names = ["s_lite_bresp", "s_lite_rresp"]
reason = "every access is answered OKAY, so both response codes are tied to 0"

[[allow]]
what = "unread_input"
names = ["s_lite_awaddr[0]", "s_lite_awaddr[1]", "s_lite_araddr[0]", "s_lite_araddr[1]"]
reason = "registers are 32-bit words, so the two byte-address bits are not decoded"

# merged sign copies
[[retimed]]
registers = ["u_solver.freq_step[23]", "u_solver.freq_step[24]", "u_solver.freq_step[25]", "u_solver.freq_step[26]", "u_solver.freq_step[27]", "u_solver.freq_step[28]", "u_solver.freq_step[29]", "u_solver.freq_step[31]"]
reason = "freq_step[23] to freq_step[31] are equal sign copies of the 24-bit step, and synthesis merges them into the flop freq_step[30], so the sequencer's pass_freq[23] to pass_freq[31] rest on the random runs"

# release 1.1: standard-cell power of the workload run, 10% under release 1.0's 44.35 mW
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 39.9

# drop-in for release 1.0
[frozen]
start = "release/1.0/orxeq_frozen.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a later release must drop in for 1.0, so its ports, pin shapes and layers, pin order, die and core stay as in route-9's routed database"
