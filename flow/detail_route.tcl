# Detailed routing; a route with violations stops the flow, and its database
# is kept beside the checkpoint for a look
source flow/common.tcl
open_stage {SS FF}

lassign [split $route_layers -] bottom top
set violations_file [file join $reports $stage.drc.rpt]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $violations_file -verbose 1

# The report lists one violation a line after its type
set channel [open $violations_file]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router violations: $violations"
if {$violations} {
  write_db [file join $build $stage.failed.odb]
  error "$violations router violations in $violations_file"
}
save_stage

extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules] -for_timing
report_stage
