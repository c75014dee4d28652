# Nets of the routed top across its vertical middle, which separates tiles
# 0 to 5 and their strip logic from tiles 6 to 11 in both outlines
source scripts/outline_open.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set cut [expr {([$die xMin] + [$die xMax]) / 2}]
set tiles [routed_tiles]
set strip_top [[[dict get $tiles 0] getBBox] yMin]
puts "cut at x = [um $cut] um, strip below y = [um $strip_top] um"

proc terminal_x {object} {
  if {[string match *dbITerm* $object]} {
    set box [[$object getInst] getBBox]
  } else {
    set box [$object getBBox]
  }
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Ends of a net: tile pins, ports and named cells at the ends of its
# repeater chain, and, where those are all unnamed gates, the named cells
# up to four gates back from its driver
proc chain_ends {net} {
  set seen [dict create $net 1]
  set queue [list $net]
  set ends {}
  set gates {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "gce_tile"} {
        lappend ends [[$iterm getMTerm] getName]
      } elseif {[repeater $inst]} {
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" && ![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue $next
          }
        }
      } elseif {[string match _* [$inst getName]]} {
        lappend gates $inst
      } else {
        lappend ends [string map {\\ {}} [$inst getName]]
      }
    }
    foreach bterm [$current getBTerms] {
      lappend ends port:[$bterm getName]
    }
  }
  set depth 0
  while {![llength $ends] && [llength $gates] && [incr depth] <= 4} {
    set next_gates {}
    foreach gate $gates {
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set inst [$driver getInst]
          if {[string match _* [$inst getName]] || [repeater $inst]} {
            lappend next_gates $inst
          } else {
            lappend ends [string map {\\ {}} [$inst getName]]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend ends port:[$bterm getName]
        }
      }
    }
    set gates [lsort -unique $next_gates]
  }
  return $ends
}

set classes {
  op_* operands u_xbar.column*.row*.data_q* operands u_xbar.column*.row*.valid_q* operands
  u_xbar.column*_out_q* operands
  wgt_load* weights port:wgt_* weights u_weight_prefetch* weights
  param_* parameters relu_en parameters u_ctrl_regs.param_* parameters
  drain_* drain res_* results u_collector.result_* results port:res_* results u_collector* results
  u_xbar.column*.bus_q* selects u_xbar.column*_select_q* selects u_xbar.column*lane_*_q* selects
  u_xbar.bank* selects port:act_ret_* selects u_xbar.* selects
  scan_* scan port:scan_* scan rst_n reset port:*rst_n reset u_core_reset* reset
  port:act_req_* request u_addr_gen* request u_req_queue* request u_sequencer* control
  u_ctrl_regs* control u_reg_port* control port:reg_* control
}

proc net_class {net} {
  set ends [chain_ends $net]
  foreach {pattern class} $::classes {
    foreach end $ends {
      if {[string match $pattern $end]} {
        return $class
      }
    }
  }
  return other
}

# Nets with ends on both sides
set counts {}
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set west 0
  set east 0
  foreach object [concat [$net getITerms] [$net getBTerms]] {
    if {[terminal_x $object] < $cut} {
      incr west
    } else {
      incr east
    }
  }
  if {$west && $east} {
    incr crossing
    set class [expr {[$net getSigType] eq "CLOCK" ? "clock" : [net_class $net]}]
    dict incr counts $class
  }
}
puts "nets with ends on both sides: $crossing"
foreach class [lsort [dict keys $counts]] {
  puts [format "  %-12s %5d" $class [dict get $counts $class]]
}

# Routed wires across the middle, by layer, in the strip and above it
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [$shape xMin] >= $cut || [$shape xMax] <= $cut} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set part [expr {[$shape yMax] <= $strip_top ? "strip" : "above"}]
      dict incr wires "$layer $part"
    }
  }
}
puts "routed wires across the middle (layer, part: count)"
foreach key [lsort [dict keys $wires]] {
  puts "  $key: [dict get $wires $key]"
}

# Tracks of the horizontal layers across a vertical cut of a given height,
# with the router's adjustment
source flow/gce_top.settings.tcl
set adjustment [lindex $route_adjustments 1]
set tech [ord::get_db_tech]
set total 0
foreach name {M2 M4 M6} {
  set layer [$tech findLayer $name]
  set pitch [um [$layer getPitchY]]
  set per_um [expr {1.0 / $pitch}]
  dict set track_density $name $per_um
  puts [format "%s pitch %.3f um, %.2f tracks a um, %.2f after the adjustment" $name $pitch $per_um [expr {$per_um * (1 - $adjustment)}]]
}
