# Manduria-GCE group tile, limits of the specification

kind = "block"
kit = "asap7"
cells = 46000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Core clock, 1.5 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# Outline at RTL freeze: the tile at 70% utilization
[[goal]]
figure = "die_area_um2"
max = 4700
