# Power of the engine in three rows of four under one long layer at the
# sustained rate
#
# Each tile counts with the power of the tile's own layer run, which the
# generated include gives as macro_mw (make layer-power).
include = "signoff/gce_top_layer.tiles.toml"
kind = "block"
kit = "asap7"
design = "designs/gce_top_layer.json"

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[files]
def = "build/gce_top_3x4/final.def"

[[mode]]
name = "func"
sdc = ["constraints/gce_top_func.sdc"]

[[macro]]
name = "gce_tile"
lef = "build/gce_tile/views/gce_tile.lef"
lib = { slow = "build/gce_tile/views/gce_tile_SS.lib", typical = "build/gce_tile/views/gce_tile_TT.lib", fast = "build/gce_tile/views/gce_tile_FF.lib" }

# Steady state of the layer, between pipeline fill and drain
[power]
workload = "test=layer"
from_ns = "layer_start_ns"
to_ns = "layer_end_ns"

# Layer power of the whole engine, tiles included. Run layer-1.2 measured
# 198.03 mW on release 1.2's layouts at 0.709 ns (record "Release 1.3
# power"). The bound is 1.12 times that. Of the factor, 1.064 comes from
# the faster clock (0.709 / 0.666 ns), and the rest leaves about 5% for what
# closure at 0.666 ns adds.
[[goal]]
figure = "power_mw"
max = 221.8
