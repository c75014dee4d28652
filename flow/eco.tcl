# ECO round on the filled database for the last timing misses: repair on
# extracted wires, place the changes, and reroute only the nets they touch
source flow/common.tcl
open_stage {SS FF}
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules] -for_timing
report_stage

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
set_routing_layers -signal $route_layers -clock $clock_route_layers
global_route -start_incremental
repair_design -case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin

# Only new and resized cells move while the changes are legalized
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on a new, resized or moved cell lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

lassign [split $route_layers -] bottom top
set violations_file [file join $reports $stage.drc.rpt]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $violations_file -verbose 1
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
