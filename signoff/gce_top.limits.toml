# Manduria-GCE top level, limits of the specification

kind = "block"
kit = "asap7"
cells = 80000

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
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# Configuration clock
[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# Activation return
[[timing.port]]
name = ["act_ret_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.280]

# Weight stream
[[timing.port]]
name = ["wgt_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Activation read request
[[timing.port]]
name = ["act_req_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# Result write
[[timing.port]]
name = ["res_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]

# Sustained workload
[[goal]]
figure = "bench_cycles_per_voxel"
max = 27.0

# Outline at RTL freeze: the 2:1 die that twelve tiles at 70% utilization,
# 10 um channels and the top's strip give in two rows of six. The outline
# of three rows of four is held to the same area.
[[goal]]
figure = "die_area_um2"
max = 98500
