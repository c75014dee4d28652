# Engine top level with the twelve hardened tiles
include = ["signoff/gce_top.limits.toml", "signoff/gce_top.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/gce_top/1_synth.v"
def = "build/gce_top/final.def"
gds = "build/gce_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gce_top_shift.sdc"]

# Drivers and loads of the top's pins: the buffer partition's registers on the
# wide buses, the control processor's long wire on the register port
[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["cfg_clk", "cfg_rst_n", "reg_*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 40

[[timing.port]]
name = ["rst_n", "act_*", "wgt_*", "res_*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# Scan ports of the tester, timed in the shift mode
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[macro]]
name = "gce_tile"
lef = "build/gce_tile/views/gce_tile.lef"
gds = "build/gce_tile/final.gds"
lib = { slow = "build/gce_tile/views/gce_tile_SS.lib", typical = "build/gce_tile/views/gce_tile_TT.lib", fast = "build/gce_tile/views/gce_tile_FF.lib" }
report = "build/signoff/gce_tile/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
