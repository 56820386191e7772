# BPC rasterizer channel: limits from the specification
kind = "block"
kit = "asap7"

# Planned size at LANES = 10. Trial synthesis put the first estimate of
# 50,000 cells at about half that, so the plan was corrected to this figure.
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

# outline frozen with the RTL: 190.08 x 95.04 um at 54% utilization
[[goal]]
figure = "die_area_um2"
min = 18065.0
max = 18066.0
