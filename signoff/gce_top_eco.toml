# A functional ECO on the present release's routed top: the patches in eco/
# applied to a copy of the sources, moved into the routed database (eco.mk).
# The limits are the top's, unchanged. With no patch in eco/, nothing is
# built for it and it is not run.
include = ["signoff/gce_top.limits.toml", "signoff/gce_top.power.toml", "signoff/gce_top.common.toml"]
design = "build/gce_top_eco/design.json"
patience = 3

[files]
synth = "build/gce_top_eco/1_synth.v"
def = "build/gce_top_eco/final.def"
gds = "build/gce_top_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gce_top_shift.sdc"]

# The start is the present release's routed top. Base layers are not held:
# a functional change brings new standard cells, whose diffusion, poly and
# contacts are new, not a metal-only change on spare cells. Each patch lists
# under except the gates that it removes (release 1.1's removed eight of its
# read mux), with its reason.
[frozen]
start = "build/gce_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional patch on the routed top keeps the die plan's ports, pins and outline, the clock tree and every placed cell"

# Each patch sets bounds on cells_added, cells_removed and nets_rerouted
# here before its ECO runs, from the synthesized cones of the registers that
# it changes (scripts/eco_cone_size.py), as release 1.1 did (record of the
# release 1.1 ECO).
