# Global routing, judged for overflow and timing before detailed routing
source flow/common.tcl
open_stage {SS FF}

set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# No -allow_congestion: a route that ends with overflow stops the flow here
global_route -congestion_report_file [file join $reports $stage.overflow.rpt] -verbose
estimate_parasitics -global_routing
constraints_on_wires
report_stage

# Repair on the routes, which are then updated where cells changed
global_route -start_incremental
repair_design -case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# A level's drivers of long nets over its macros, held to its plan
if {[file exists flow/${design}_drivers.tcl]} {
  source flow/${design}_drivers.tcl
}
repair_timing -setup -setup_margin $repair_setup_margin
hold_cells
repair_timing -hold -hold_margin $repair_hold_margin
design_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $reports $stage.overflow.rpt]

estimate_parasitics -global_routing
report_stage
report_failing_paths -format tsv -max_count 200 -file [file join $reports $stage.failing.tsv]
save_stage
