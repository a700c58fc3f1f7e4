# Idrija-ORXEQ limits, from the specification

kind = "block"
kit = "asap7"

# planned size 50,000 cells; ceiling at twice that
cells = 100000

# lite_clk is clk divided by two, rising edges aligned
related_clocks = [["clk", "lite_clk"]]

[limits]
ir_drop_pct = 2

# M8 and M9 belong to the chip's grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for static IR drop
[power.macro_mw]
fakeram_256x128 = 2.5
fakeregfile_64x64 = 1.0
fakeram7_128x64 = 1.0

# reset inputs
[timing]
max_delay_ns = 0.94

# functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 1.88236
uncertainty_ns = [0.008, 0.028]

# scan shift at 200 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# observation samples
[[timing.port]]
name = ["s_obs_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# reference samples, sourced across the front end
[[timing.port]]
name = ["s_ref_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# aligned pair stream
[[timing.port]]
name = ["m_out_*"]
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]

# capture sync bus, south in and north out
[[timing.port]]
name = ["sync_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AXI4-Lite and interrupt on lite_clk
[[timing.port]]
name = ["s_lite_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# two iterations plus output at three lanes
[[goal]]
figure = "bench_align_cycles"
max = 50000

# 1,024 pairs at one pair every two cycles
[[goal]]
figure = "bench_output_cycles"
max = 2048

# outline frozen at RTL freeze: 56% starting utilization, die twice as wide as high
[[goal]]
figure = "die_area_um2"
min = 42500
max = 43160

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.995
max = 2.005
