# Patch of the routed top: the new fan-in cones of the patched RTL's changed
# registers, placed beside their pins and routed, with every other cell held
source flow/common.tcl
open_stage {SS FF}
set block [ord::get_db_block]

# Cells of the start, and where they stand
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Fill makes room for the new cells and comes back after routing. The start's
# cells are held where they stand.
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}

set_routing_layers -signal $route_layers -clock $clock_route_layers
lassign [split $route_layers -] bottom top
set violations_file [file join $reports $stage.drc.rpt]
file delete $violations_file
set eco_netlist $::env(ECO_NETLIST)
source tools/netlist_update.tcl
puts "patch: $eco_changed_nets nets changed, routing $eco_result"

set channel [open $violations_file]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$violations} {
  write_db [file join $build $stage.failed.odb]
  error "$violations router violations in $violations_file"
}

# Back to the start's placement status; new cells stay placed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 2]
  }
}

# Cells added, removed, resized and moved against the start
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend added "$name [[$inst getMaster] getName]"
    odb::dbBoolProperty_create $inst eco_added 1
    continue
  }
  lassign [dict get $start $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation]} {
    lappend moved $name
  }
}
set removed {}
dict for {name record} $start {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $record 0]]} {
    lappend removed "$name [lindex $record 0]"
  }
}
set channel [open [file join $reports $stage.cells.txt] w]
puts $channel "added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
  foreach name $names {
    puts $channel "$label $name"
  }
}
close $channel
puts "patch: added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
if {[llength $moved]} {
  error "[llength $moved] cells of the start moved, such as [lrange $moved 0 4]"
}

save_stage
report_stage
