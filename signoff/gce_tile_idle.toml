# Power of the group tile at idle, as tile 0 of an idle engine
kind = "block"
kit = "asap7"
design = "designs/gce_tile_idle.json"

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

# Quiet window of the idle run
[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
