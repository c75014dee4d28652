# Engine top level with the twelve hardened tiles
include = "signoff/gce_top.limits.toml"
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
