# Stencil tile, hardened partition
kind = "block"
kit = "asap7"

# Twice the planned 27,000 cells
cells = 54000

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

# The tile's share of the 3% drop per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: the core sized for 54% utilization, plus its margins
[[goal]]
figure = "die_area_um2"
max = 9900
