# Clock arrival at the tiles and the top's part of the tile port paths in
# the routed top, the reference for the outline of three rows of four
set outline_corners {SS FF}
source scripts/outline_open.tcl

# Parasitics extracted as sign-off extracts them (scripts/outline_extract.tcl).
# Of the flow's own SPEF, thousands of drivers stayed unannotated in OpenROAD
# (instances of its name map not found).
read_spef $::env(SPEF)

# Clocks, derate and mode of the functional constraints; the port budgets
# play no part in the paths between the strip and the tiles
create_clock -name clk -period 666 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_groups -asynchronous -group clk -group cfg_clk
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set tiles [routed_tiles]

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock arrival without derate: the tiles' clock pins by row, and the
# crossbar's band registers
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_worst_slack -max
foreach {row members} {front {0 2 4 6 8 10} back {1 3 5 7 9 11}} {
  foreach property {arrival_max_rise arrival_min_rise} {
    set arrivals [lmap tile $members {get_property [get_pins "tile\[$tile\].u_tile/clk"] $property}]
    puts [format "%s tiles' clock pins, %s: %.1f to %.1f ps" $row $property \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
foreach {band pattern} {input {u_xbar.bank*data_q*/CLK} "front output" {u_xbar.column*.row?0?.lane*data_q*/CLK}
    "back output" {u_xbar.column*.row?1?.lane*data_q*/CLK} all {*/CLK}} {
  set pins [get_pins -quiet $pattern]
  if {$band eq "all"} {
    set pins [lsearch -all -inline -not -glob [lmap pin $pins {get_full_name $pin}] {clkbuf*}]
    set pins [get_pins $pins]
  }
  foreach property {arrival_max_rise arrival_min_rise} {
    set arrivals {}
    foreach pin $pins {
      set arrival [get_property $pin $property]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend arrivals $arrival
      }
    }
    puts [format "%s registers (%d clocked), %s: mean %.1f ps" $band [llength $arrivals] $property [mean $arrivals]]
  }
}

# Tile port paths with the derate of the constraints: worst slack, and the
# top's part from the launching pin to the capturing pin
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Manhattan distance between two pins, from their shapes in the layout
proc manhattan {from to} {
  set centres {}
  foreach name [list $from $to] {
    regexp {^(.*)/([^/]+)$} [string map {\\ {}} $name] -> inst term
    set box [[[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst]] findITerm $term]
    set box [$box getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lassign $centres x0 y0 x1 y1
  um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc port_path {label delay args} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args] 0]
  set slack [get_property $path slack]
  set points [get_property $path points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set start_arrival [get_property [lindex $points 0] arrival]
  set end [get_full_name [get_property [lindex $points end] pin]]
  set last [get_property [lindex $points end] arrival]
  if {[regexp {^(.*)/QN?$} $start -> register]} {
    set first [get_property [get_pins $register/CLK] [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    set from "$register/CLK"
  } else {
    set first $start_arrival
    set from $start
  }
  set distance [expr {[manhattan $from $end]}]
  puts [format "%-22s slack %6.1f ps, %5.1f ps over %5.1f um from %s to %s" $label $slack [expr {$last - $first}] \
    $distance $from $end]
}
foreach {row members} {front {0 2 4 6 8 10} back {1 3 5 7 9 11}} {
  set inputs {}
  set outputs {}
  foreach tile $members {
    foreach iterm [[dict get $tiles $tile] getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL" || $name eq "clk" || [string match scan_* $name]} {
        continue
      }
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend inputs "tile\[$tile\].u_tile/$name"
      } else {
        lappend outputs "tile\[$tile\].u_tile/$name"
      }
    }
  }
  port_path "$row inputs, setup" max -to [get_pins $inputs]
  port_path "$row outputs, setup" max -from [get_pins $outputs]
  port_path "$row inputs, hold" min -to [get_pins $inputs]
  port_path "$row operands, setup" max -to [get_pins [lsearch -all -inline -glob $inputs */op_*]]
}

# Long legs between the strip and the tiles: each tile's worst setup slack
# of a bus against the Manhattan distance from the bus's registers in the
# strip to the tile's pins, fitted to a line and read at the tiles' places
# in three rows of four. The strip's units stand under their pins, so an x
# of today maps to the same place among the pins of the new edge.
set strip [expr {[info exists ::env(STRIP)] ? $::env(STRIP) : 94.50}]
set buses {
  results    res_data*  {u_collector.result_byte_q*}
  valid      res_valid  {u_collector.result_strobe_q*}
  weights    wgt_load*  {u_weight_prefetch.distribution_data_q*}
  parameters param_*    {u_ctrl_regs.param_data*}
  reset      rst_n      {u_core_reset.rst_n_out*}
  drain      drain_*    {u_collector.drain_*}
}
proc new_x {x} {
  set from {0 2.028 186.348 219.888 221.916 425.532 439.776}
  set to {0 2.028 112.620 147.312 149.340 285.084 294.624}
  for {set index 1} {$index < [llength $from]} {incr index} {
    if {$x <= [lindex $from $index]} {
      set share [expr {($x - [lindex $from $index-1]) / ([lindex $from $index] - [lindex $from $index-1])}]
      return [expr {[lindex $to $index-1] + $share * ([lindex $to $index] - [lindex $to $index-1])}]
    }
  }
  return [lindex $to end]
}
proc tile_place {tile rows origin_y} {
  list [expr {6.912 + ($tile / $rows) * 72.576}] [expr {$origin_y + ($tile % $rows) * 82.62}]
}
set master [[dict get $tiles 0] getMaster]
foreach {bus pins pattern} $buses {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set x0 [mean $xs]
  set y0 [mean $ys]
  set offsets {}
  foreach mterm [$master getMTerms] {
    if {[string match $pins [$mterm getName]]} {
      set box [$mterm getBBox]
      lappend offsets [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set offset [mean $offsets]

  set pairs {}
  for {set tile 0} {$tile < 12} {incr tile} {
    set direction [expr {$bus in {results valid} ? "-from" : "-to"}]
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 \
      $direction [get_pins "tile\[$tile\].u_tile/$pins"]] 0]
    lassign [tile_place $tile 2 [um [[[dict get $tiles 0] getBBox] yMin]]] x y
    lappend pairs [list [expr {abs($x + $offset - $x0) + abs($y - $y0)}] [get_property $path slack] $tile]
  }
  set n [llength $pairs]
  set sx 0
  set sy 0
  set sxx 0
  set sxy 0
  foreach pair $pairs {
    lassign $pair d value
    set sx [expr {$sx + $d}]
    set sy [expr {$sy + $value}]
    set sxx [expr {$sxx + $d * $d}]
    set sxy [expr {$sxy + $d * $value}]
  }
  set slope [expr {($n * $sxy - $sx * $sy) / ($n * $sxx - $sx * $sx)}]
  lassign [lindex [lsort -real -index 1 $pairs] 0] worst_distance worst_slack worst_tile

  set x1 [new_x $x0]
  set new {}
  foreach pair $pairs {
    lassign $pair d value tile
    lassign [tile_place $tile 3 $strip] x y
    set distance [expr {abs($x + $offset - $x1) + abs($y - $y0)}]
    lappend new [list $tile $distance [expr {$value + $slope * ($distance - $d)}]]
  }
  lassign [lindex [lsort -real -index 2 $new] 0] new_tile new_distance new_slack
  puts [format "%-10s registers at %5.1f %4.1f um (%5.1f in 3x4), %.3f ps a um; today tile %2d at %5.1f um, %5.1f ps; 3x4 tile %2d at %5.1f um, %6.1f ps" \
    $bus $x0 $y0 $x1 $slope $worst_tile $worst_distance $worst_slack $new_tile $new_distance $new_slack]
}
