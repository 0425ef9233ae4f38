# Neodesha-TRF sector slice: limits from the specification
kind = "block"
kit = "asap7"

# planned size of about 50,000 instances, with room for synthesis settings
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 1.5 mW assumed for each SRAM in the static drop analysis
[power]
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram_256x64 = 1.5

# clocks: core 841.7 MHz, fabric 240.5 MHz, scan shift 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.188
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

# one track per 9 core cycles at 12 MAC lanes (42 per 378-cycle event)
[[goal]]
figure = "bench_track_interval"
max = 9.0

# track input to duplicate-window entry, idle block
[[goal]]
figure = "bench_window_latency"
max = 32

# outline frozen at RTL freeze: 376.127 x 75.225 um die, from 54% starting
# utilization; it never grows
[[goal]]
figure = "die_area_um2"
max = 28295
