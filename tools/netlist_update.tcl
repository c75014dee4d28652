# Functional ECO of the patch stage, sourced by flow/eco_patch.tcl with the
# prepared netlist (eco_netlist), the routing layers (bottom, top) and the
# router's violation file (violations_file) set. The router's netlist update
# proves which nets of the new netlist the routed design already has, brings
# in the gates of the new cones and removes those that serve no more. The
# edit is then placed and routed incrementally, detailed routing included.
follow_edits
set eco_changed_nets [update_netlist $eco_netlist]
set eco_result [follow_edits -detailed \
  -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $violations_file -verbose 1] \
  -extract_args [list -ext_model_file [file join $kit_dir rcx_patterns.rules]]]
global_route -end_incremental
