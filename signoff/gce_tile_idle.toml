# Group tile at idle, as tile 0 of an idle engine
include = "signoff/gce_tile.limits.toml"
design = "designs/gce_tile_idle.json"
patience = 2

[files]
synth = "build/gce_tile/1_synth.v"
def = "build/gce_tile/final.def"
gds = "build/gce_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gce_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gce_tile_shift.sdc"]

# Drivers and loads of the tile's pins: leaf buffer of the top's tree on the
# clock, repeaters of the top's buses on the other inputs, a repeater and a few
# um of wire on the outputs
[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_L"

# Port budgets of the tile, derived from the top's hops (the plan, section
# "Tile port budgets")
[[timing.port]]
name = ["op_*", "wgt_load*", "drain_*", "param_*", "relu_en", "rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["res_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.35]
load_ff = 4

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# The tile on its own: drains checked bit-exact, and resets at the minimum
# length in mid-traffic with res_valid checked from the first reset edge
[[extra_bench]]
top = "gce_tile_tb"
files = ["tb/gce_tile_tb.sv"]
plusargs = ["+seed=1 +verilator+rand+reset+2"]

# Idle activity of tile 0
[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
