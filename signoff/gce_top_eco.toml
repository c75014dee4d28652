# Release 1.1: release 1.0's top with the REMAINING register, by a functional
# ECO on its routed database. The limits are the top's, unchanged.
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

# The start is release 1.0's routed top. Base layers are not held: this is a
# functional change with new standard cells, whose diffusion, poly and
# contacts are new, not a metal-only change on spare cells. The gates of the
# old read mux that the new one no longer needs are removed.
[frozen]
start = "build/gce_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_073677_", "_092921_", "_092959_", "_092962_", "_092969_", "_092972_", "_093711_", "_093722_"]
reason = "gates of release 1.0's read mux that the REMAINING read mux leaves without loads, removed by the ECO"

# The patch against the synthesized cones of the changed registers, the 21
# bits of u_reg_port_core.xfer_rdata that take the count (runs/ record of
# the ECO): a copy of their whole cone in the patched synthesis would add 422
# gates and remove the 392 gates of the old cone. It would route the cone's
# 842 nets anew, and the router moves the wires of neighbours to make way for
# every net that it routes anew: 4.7 for each net with new cells or
# connections in run eco-2, 1.8 in release 1.0's own ECO round (top-15). The
# bound on nets rerouted is the cone's nets with four neighbours each.
[[goal]]
figure = "cells_added"
max = 422

[[goal]]
figure = "cells_removed"
max = 392

[[goal]]
figure = "nets_rerouted"
max = 4210
