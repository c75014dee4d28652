# Routing of a metal-only ECO, sourced by flow/eco_spares.tcl. The router's
# edit session records every net whose pins change from the first call on;
# the second routes them, globally and in detail, and extracts them.
proc follow_spare_edits {} {
  follow_edits
}

proc route_spare_edits {nets bottom top violations} {
  global kit_dir
  set result [follow_edits -detailed \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $violations -verbose 1] \
    -extract_args [list -ext_model_file [file join $kit_dir rcx_patterns.rules]]]
  global_route -end_incremental
  return $result
}
