# Neodesha-TRF sector slice, faster speed grade: the limits of the base
# grade with the core clock at the bunch clock times 23
kind = "block"
kit = "asap7"

# planned size of about 50,000 instances, with room for synthesis settings
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power in the static drop analysis scales with the core clock:
# 1.5 mW at 841.7 MHz, so 1.65 mW at 921.9 MHz
[power]
macro_mw.fakeram7_256x34 = 1.65
macro_mw.fakeram7_128x64 = 1.65
macro_mw.fakeram_256x64 = 1.65

# clocks: core 921.9 MHz, fabric 240.5 MHz, scan shift 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0847
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 4.158
uncertainty_ns = [0.008, 0.125]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.125]

# abutting neighbours: track finder (north), regionizer (south)
[[timing.port]]
name = "stub_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "trk_in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "trk_out_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# bus master across the chip
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# tester side of scan shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and ports of the other mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# one track per 9 core cycles at 12 MAC lanes
[[goal]]
figure = "bench_track_interval"
max = 9.0

# track input to duplicate-window entry, idle block
[[goal]]
figure = "bench_window_latency"
max = 32

# the outline of the base grade, so that either grade fits the same slot
[[goal]]
figure = "die_area_um2"
max = 28295
