# BPC rasterizer channel, compact derivative: limits from the specification
# The 1.0 GHz channel with the same function, clocks and interfaces, its
# diffusion error row in the kit's 128-word macro, in a smaller outline for a
# denser data-path die.
kind = "block"
kit = "asap7"

# Planned size at LANES = 10, as for the 1.0 GHz block
cells = 25000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM draws 3 mW in the drop analysis on top of its own Liberty power,
# which is harder than the 3 mW that the specification takes. The same
# 3 mW is taken for the error row's 128-word macro.
# Power is judged in the workload's throughput window, beat 256 to beat
# 2,304, where every cycle carries a transfer and a beat: the same times as
# the 1.0 GHz block's, since the bench and the period are the same.
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0
from_ns = 31361.5
to_ns = 33410.5

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# register-port clock
[[timing.clock]]
name = "rclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# coverage input, west edge
[[timing.port]]
name = "cov_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# dose output, east edge
[[timing.port]]
name = "dose_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# register port, south edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan, south edge
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# throughput: one column of ten pixels per cycle at LANES = 10
[[goal]]
figure = "bench_pixels_per_cycle"
min = 10.0

# power in the throughput window: no more than release 2.0's 43.934 mW at
# 1.0 GHz in the same window, plus 1%
[[goal]]
figure = "power_mw"
max = 44.4

# outline: the derivative's slot, 172.8 x 86.4 um (14,930 um2), 17% below
# the 1.0 GHz block's 18,065 um2
[[goal]]
figure = "die_area_um2"
min = 14929.0
max = 14931.0

# outline: a 2:1 rectangle with the long edges north and south
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
