# Power of the engine in three rows of four at idle: both clocks running,
# resets released, no layer
#
# Each tile counts with the power of the tile's own idle run, which the
# generated include gives as macro_mw (make idle-power).
include = "signoff/gce_top_idle.tiles.toml"
kind = "block"
kit = "asap7"
design = "designs/gce_top_idle.json"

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

# Quiet window of the idle run
[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"

# Idle power of the whole engine, tiles included
[[goal]]
figure = "power_mw"
max = 25
