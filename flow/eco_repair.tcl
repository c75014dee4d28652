# Repair round of the ECO: the routed repair of the base, with every cell of
# the start held where it stands and as it is, so that only the patch's own
# cells are sized and new buffers go in around them
source flow/common.tcl
open_stage {SS FF}
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules] -for_timing
report_stage

remove_fillers
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst eco_added] ne "NULL"} {
    continue
  }
  lappend held [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch] [$inst getLocation] [[$inst getMaster] getName]]
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}
puts "repair: [llength $held] cells of the start held"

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

# The start's cells back to their own status; none may have moved or changed
set changed {}
foreach record $held {
  lassign $record inst status touch location master
  $inst setPlacementStatus $status
  $inst setDoNotTouch $touch
  if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
    lappend changed [$inst getName]
  }
}
if {[llength $changed]} {
  error "[llength $changed] cells of the start moved or changed, such as [lrange $changed 0 4]"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage

extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules] -for_timing
report_stage
