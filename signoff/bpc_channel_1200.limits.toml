# BPC rasterizer channel, 1.2 GHz speed grade: limits from the specification
# The same channel, memories, outline and interfaces as the 1.0 GHz block,
# with the core clock at 0.833 ns. The neighbours' delays at the edges stay
# as they are in ns, because the chip around the channel does not change.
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
# which is harder than the 3 mW that the specification takes.
[power]
macro_mw.fakeram_256x64 = 3.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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

# pixel rate in Gpixel/s at the core clock
[[goal]]
figure = "pixel_rate_gpixel_s"
value = "bench_pixels_per_cycle / period_ns"
min = 12.0

# the 1.0 GHz block's frozen outline: 190.08 x 95.04 um
[[goal]]
figure = "die_area_um2"
min = 18065.0
max = 18066.0
