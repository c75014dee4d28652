# Routed repair of the ECO stage, sourced by flow/eco.tcl with the level's
# settings, the routing layers (bottom, top) and the router's violation file
# (violations_file) set. The router's own routed repair extracts, repairs
# slew, setup and hold, routes the changed nets again and undoes any round
# that loses, so one repair cannot cost another's slack.
repair_routed_timing -more_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file [file join $kit_dir rcx_patterns.rules]] \
  -design_args [list -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin] \
  -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $violations_file -verbose 1]
