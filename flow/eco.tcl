# ECO round on the filled database for the last misses: repair on extracted
# wires, route what changed, and keep a round only where it gains
source flow/common.tcl
open_stage {SS FF}
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules] -for_timing
constraints_on_wires
report_stage

# Routed repair
# Fill goes back once the changes are routed. The repair itself is the
# router's own command, so it stands with the tool's files.
remove_fillers
set_routing_layers -signal $route_layers -clock $clock_route_layers
lassign [split $route_layers -] bottom top
set violations_file [file join $reports $stage.drc.rpt]
file delete $violations_file
source tools/routed_repair.tcl

if {![file exists $violations_file]} {
  error "the routed repair wrote no router report $violations_file"
}
set channel [open $violations_file]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$violations} {
  write_db [file join $build $stage.failed.odb]
  error "$violations router violations in $violations_file"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage

extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules] -for_timing
report_stage
