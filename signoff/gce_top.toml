# Engine top level with the twelve hardened tiles
include = ["signoff/gce_top.limits.toml", "signoff/gce_top.power.toml", "signoff/gce_top.common.toml"]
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

# Release 1.2's power goal: the block, tiles included, at TT on the workload
# at most 10% below release 1.1's 109.1 mW (run rel-1.1). The idle goal
# stands in the idle configuration (gce_top_idle.toml).
[[goal]]
figure = "power_mw"
max = 98
