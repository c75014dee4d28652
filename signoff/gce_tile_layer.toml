# Power of the group tile under a sustained layer, as tile 0 of the engine
kind = "block"
kit = "asap7"
design = "designs/gce_tile_layer.json"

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
def = "build/gce_tile/final.def"

[[mode]]
name = "func"
sdc = ["constraints/gce_tile_func.sdc"]

# Steady state of the layer, between pipeline fill and drain
[power]
workload = "test=layer"
from_ns = "layer_start_ns"
to_ns = "layer_end_ns"
