# Release 1.4.1: a metal-only ECO on release 1.4's routed top, the patches
# in eco/ applied to a copy of the sources and their logic built from spare
# cells (eco.mk). The limits are the top's, unchanged.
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

# The start is release 1.4's routed top. The change is made in metal and
# vias alone, on spare cells that the base layers already hold, so every
# cell stays where it is and the base layers are held too. The spare flop
# that the change takes joins the clock tree as a new sink, and is listed
# under except by the name that the ECO stage reports; make check-spares-eco
# holds every spare, that one too, to release 1.4's place.
[frozen]
start = "build/gce_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "a metal-only change on the routed top keeps every cell and place, fill included, the die plan's ports, pins and outline and the clock tree; the one spare flip-flop that the change takes (spare_0_1 on release 1.4's layout, run eco-s14) leaves its tie cell for a leaf of the clock tree, a new sink whose cell and place stay release 1.4's"
except = ["spare_0_1"]

# Goals set from the cone's size before the ECO ran (record of the release
# 1.4.1 ECO): no cell added or moved, and at most 290 nets routed anew. The
# cone synthesized onto the spares' masters has 24 gates and one flop, which
# touch about 58 nets (24 gate outputs, 22 register outputs and the old read
# data, the flop's clock, scan enable and two scan hops, and the tie nets of
# up to six clusters). Release 1.1's ECO rerouted 1.6 nets for each net of
# its cone, and the bound allows four neighbours for each.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 290
