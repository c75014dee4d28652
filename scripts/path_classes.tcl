# Worst setup (or with DELAY=min, hold) slack by class of path, at SS (or
# CORNER), on a
# stage's database
#
# LEVEL=gce_top STAGE=classes INPUT=build/gce_top/10_cts.odb CLASSES=out.tsv \
#   [ROUTE=1] MACRO_LIBS=... MACRO_LEFS=... <router> scripts/path_classes.tcl
#
# Each endpoint counts once, with its worst path, in the class of that path's
# start and end. SPEF= takes the wires from extraction, ROUTE=1 routes
# globally first (no repair) and takes them from the routes, else they come
# from placement. Writes one row a class:
# class, endpoints, failing endpoints, worst slack (ps), worst start, worst end.
# Paths into scan inputs and enables form one class.
source flow/common.tcl
source scripts/path_units.tcl
open_stage [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(ROUTE)] && $::env(ROUTE)} {
  set_routing_layers -signal $route_layers -clock $clock_route_layers
  foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The port budgets count from the register nearest the mean clock arrival,
# which open_stage picked on a tree without wires. Sign-off picks it on the
# wires, so the constraints are read again now that they are in.
read_sdc -mode func constraints/${level}_func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set ends {}
set delay [expr {[info exists ::env(DELAY)] ? $::env(DELAY) : "max"}]
set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack eq ""} continue
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {[regexp {/(SI|SE)$} $end]} {
    set class "scan hop"
  } else {
    set class "[unit_of $start] -> [unit_of $end]"
  }
  if {[dict exists $ends $class]} {
    lassign [dict get $ends $class] count failing worst worst_start worst_end
  } else {
    lassign {0 0 1e9 {} {}} count failing worst worst_start worst_end
  }
  incr count
  if {$slack < 0} { incr failing }
  if {$slack < $worst} {
    set worst $slack
    set worst_start $start
    set worst_end $end
  }
  dict set ends $class [list $count $failing $worst $worst_start $worst_end]
}
if {![dict size $ends]} {
  error "no timed path found"
}

set rows {}
dict for {class values} $ends {
  lappend rows [concat [list $class] $values]
}
set channel [open $::env(CLASSES) w]
puts $channel "class\tendpoints\tfailing\tworst_ps\tstart\tend"
foreach row [lsort -real -index 3 $rows] {
  lassign $row class count failing worst start end
  puts $channel [format "%s\t%d\t%d\t%.1f\t%s\t%s" $class $count $failing $worst $start $end]
}
close $channel
puts "path classes: [llength $rows] classes from [llength $paths] endpoints -> $::env(CLASSES)"
