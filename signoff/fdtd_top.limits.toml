# Feeder top with eight hardened tiles
kind = "block"
kit = "asap7"

# Twice the top's own 55,000 cells at its first synthesis with two lanes.
# The first estimate of 16,000 left out the line buffers' word registers.
cells = 110000

# Functional clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Input stream
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.376]

# Output stream
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.423]

# Trace stream
[[timing.port]]
name = "trc_*"
modes = ["func"]
output_ns = [0.0, 0.470]

# Ready signals take the budget of the bridge's side that launches or captures them
[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 0.423]

[[timing.port]]
name = "*_ready"
modes = ["func"]
input_ns = [0.0, 0.376]

# The top's share of the 3% drop per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the grid and the drop
[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_64x64 = 0.8

# Eight steps on a 1,024 by 1,024 slice
[[goal]]
figure = "slice_cycles"
value = "1024 * bench_row_cycles + bench_fill_cycles"
max = 535000

# Outline at RTL freeze: eight slots under the north strip, channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 230000
