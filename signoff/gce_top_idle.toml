# Engine top level at idle: both clocks running, resets released, no layer
#
# Each tile counts with the power of the tile's own idle run, which the
# generated include gives as macro_mw. The [[macro]] report stays the tile's
# whole run, because the levels check needs a run that judged the tile's GDS.
include = ["signoff/gce_top.limits.toml", "signoff/gce_top.power.toml", "signoff/gce_top.common.toml",
  "signoff/gce_top_idle.tiles.toml"]
design = "designs/gce_top_idle.json"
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

# Quiet window of the idle run
[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"

# Idle power of the whole engine, tiles included
[[goal]]
figure = "power_mw"
max = 25
