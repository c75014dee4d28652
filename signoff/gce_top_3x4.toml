# Engine top level in its second outline, three rows of four, with the
# twelve hardened tiles. It lays out the top module of gce_top and is held
# to every limit and goal of the top.
include = ["signoff/gce_top.limits.toml", "signoff/gce_top_3x4.power.toml", "signoff/gce_top.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/gce_top_3x4/1_synth.v"
def = "build/gce_top_3x4/final.def"
gds = "build/gce_top_3x4/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gce_top_shift.sdc"]

# Release 1.2's power goal, as for the top in two rows of six: the block,
# tiles included, at TT on the workload. The idle and sustained-layer goals
# stand in gce_top_3x4_idle.toml and gce_top_3x4_layer.toml.
[[goal]]
figure = "power_mw"
max = 98
