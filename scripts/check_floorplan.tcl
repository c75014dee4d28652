# Floorplan and scan targets of a level's placed or routed database and its
# layout settings: utilization, tile rows and channels, keep-outs, pin sides
# and order, macro orientation, chains and routing layers (LEVEL, DB and,
# for the top, TILE_CHAINS in the environment)
set level $::env(LEVEL)
source flow/$level.settings.tcl
source scripts/scan_trace.tcl
read_db $::env(DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures {}
proc fail {text} {
  lappend ::failures $text
}
proc um {value} {
  ord::dbu_to_microns $value
}

# Layer limits of the specification: signals up to M5 in the tile and M7 in
# the top, and M8 and M9 for the top's supply alone
set signal_top [dict get {gce_tile M5 gce_top M7} $design]
set supply_top [dict get {gce_tile M5 gce_top M9} $design]
proc level_of {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  $layer getRoutingLevel
}

# Routing layers of the settings
foreach {name range} [list route_layers $route_layers clock_route_layers $clock_route_layers] {
  lassign [split $range -] bottom top
  if {[level_of $top] > [level_of $signal_top]} {
    fail "$name $range reaches above $signal_top"
  }
}

# Supply wires
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
        dict set supply_layers [$layer getName] 1
      }
    }
  }
}
foreach name [dict keys $supply_layers] {
  if {[level_of $name] > [level_of $supply_top]} {
    fail "supply wires on $name, above $supply_top"
  }
}

# Pins: side, layer and place along the edge
set die [$block getDieArea]
proc pin_place {bterm} {
  global die
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  list $side $layer $x $y
}

proc signal_pins {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

proc bus_names {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    } elseif {[$bterm getName] eq $name} {
      lappend bits [list 0 $name]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

set placements {}
foreach bterm [signal_pins] {
  set place [pin_place $bterm]
  if {![llength $place]} {
    fail "pin [$bterm getName] is not placed"
    continue
  }
  dict set placements [$bterm getName] $place
  if {[level_of [lindex $place 1]] > [level_of $signal_top]} {
    fail "pin [$bterm getName] on [lindex $place 1], above $signal_top"
  }
}

# Names of a group on one side, and optionally in increasing x or y
proc expect_side {names side {layer ""}} {
  global placements
  set off 0
  foreach name $names {
    if {![dict exists $placements $name]} {
      continue
    }
    lassign [dict get $placements $name] actual pin_layer
    if {$actual ne $side || ($layer ne "" && $pin_layer ne $layer)} {
      if {$off < 3} {
        fail "pin $name on the $actual edge on $pin_layer, expected the $side edge[expr {$layer ne "" ? " on $layer" : ""}]"
      }
      incr off
    }
  }
  if {$off > 3} {
    fail "[expr {$off - 3}] more pins off the $side edge"
  }
}

proc positions {names axis} {
  global placements
  set index [expr {$axis eq "x" ? 2 : 3}]
  lmap name $names { lindex [dict get $placements $name] $index }
}

# Groups in order along an edge: every pin of a group before every pin of
# the next, and each group in its own order
proc expect_order {groups axis} {
  set previous ""
  set previous_end ""
  foreach group $groups {
    lassign $group label names
    set places [positions $names $axis]
    for {set i 1} {$i < [llength $places]} {incr i} {
      if {[lindex $places $i] <= [lindex $places [expr {$i - 1}]]} {
        fail "$label out of order at [lindex $names $i]"
        break
      }
    }
    set start [tcl::mathfunc::min {*}$places]
    if {$previous_end ne "" && $start <= $previous_end} {
      fail "$label starts before $previous ends"
    }
    set previous $label
    set previous_end [tcl::mathfunc::max {*}$places]
  }
}

if {$design eq "gce_tile"} {
  # Every signal pin on the south edge on the settings' layer
  expect_side [dict keys $placements] south $pin_layer

  # Utilization: cells, taps and macros over the core, as the sign-off
  # figure counts it, without fill and decap
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  # The specification's 70%, within half a point either way
  lassign {69.5 70.5} low high
  puts [format "utilization %.2f%% of a %.1f um2 core (band %.1f%% to %.1f%%)" $utilization \
    [expr {$core_area / [$block getDbUnitsPerMicron] ** 2}] $low $high]
  if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.2f%%, outside %.1f%% to %.1f%%" $utilization $low $high]
  }
} else {
  # South edge in the buffer's frozen order: the return bytes by bank from
  # the west corner (bit order is bank, then lane), the core clock and
  # reset, then the weight, request and write buses
  set south [list \
    [list "return bus" [concat [bus_names act_ret_data] act_ret_valid]] \
    [list "core clock and reset" {clk rst_n}] \
    [list "weight bus" [concat wgt_valid wgt_ready [bus_names wgt_data]]] \
    [list "request bus" [concat act_req_valid act_req_ready [bus_names act_req_addr] [bus_names act_req_lane]]] \
    [list "write bus" [concat res_valid res_ready [bus_names res_data] [bus_names res_addr]]]]
  set west [concat reg_req reg_ack reg_write [bus_names reg_addr] [bus_names reg_wdata] [bus_names reg_rdata] \
    cfg_clk cfg_rst_n scan_en [bus_names scan_in] [bus_names scan_out]]
  set named {}
  foreach group $south {
    expect_side [lindex $group 1] south
    lappend named {*}[lindex $group 1]
  }
  expect_side $west west
  lappend named {*}$west
  foreach name [dict keys $placements] {
    if {$name ni $named} {
      fail "pin $name belongs to no edge group"
    }
  }
  expect_order $south x

  # Tiles: rows of columns, R0, column c holding tiles c * rows to
  # c * rows + rows - 1 from the south
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gce_tile"} {
      continue
    }
    if {![regexp {tile\\?\[(\d+)\\?\]} [$inst getName] -> tile]} {
      fail "tile instance [$inst getName] has no index"
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      fail "tile $tile is [$inst getOrient], not R0"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      fail "tile $tile is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    dict set boxes $tile [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set tiles [expr {$tile_rows * $tile_columns}]
  if {[dict size $boxes] != $tiles} {
    fail "[dict size $boxes] tiles, expected $tiles"
  } else {
    set channels {}
    for {set c 0} {$c < $tile_columns} {incr c} {
      for {set row 0} {$row < $tile_rows} {incr row} {
        set tile [expr {$tile_rows * $c + $row}]
        lassign [dict get $boxes $tile] x0 y0 x1 y1
        if {$row > 0} {
          set below [expr {$tile - 1}]
          lassign [dict get $boxes $below] bx0 by0 bx1 by1
          if {$x0 != $bx0} {
            fail "tiles $below and $tile do not share column $c"
          }
          if {$y0 <= $by0} {
            fail "tile $tile is not north of tile $below"
          }
          lappend channels [list "row channel under tile $tile" [expr {$y0 - $by1}]]
        }
        if {$c > 0} {
          set west [expr {$tile - $tile_rows}]
          lassign [dict get $boxes $west] - - west_x1
          lappend channels [list "channel west of tile $tile" [expr {$x0 - $west_x1}]]
          if {$y0 != [lindex [dict get $boxes $row] 1]} {
            fail "tile $tile is not in the row of tile $row"
          }
        }
      }
    }
    set widest 0
    foreach channel $channels {
      lassign $channel label width
      set width [um $width]
      if {$width <= 0} {
        fail "$label is [format %.3f $width] um: the tiles touch or overlap"
      } elseif {$width > 10.0} {
        fail "$label is [format %.3f $width] um, over 10 um"
      }
      set widest [expr {max($widest, $width)}]
    }
    puts [format "tiles: %d in %d rows, channels up to %.3f um (limit 10 um)" $tiles $tile_rows $widest]

    # Keep-out: no standard cell within the halo of a tile
    set halo [ord::microns_to_dbu $macro_halo]
    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$inst getBBox]
      dict for {tile tile_box} $boxes {
        lassign $tile_box x0 y0 x1 y1
        if {[$box xMax] > $x0 - $halo && [$box xMin] < $x1 + $halo &&
            [$box yMax] > $y0 - $halo && [$box yMin] < $y1 + $halo} {
          if {$intruders < 3} {
            fail "[$inst getName] lies within the [format %.2f $macro_halo] um keep-out of tile $tile"
          }
          incr intruders
        }
      }
    }
    if {$intruders > 3} {
      fail "[expr {$intruders - 3}] more cells within a tile's keep-out"
    }
  }
}

# Chains
set block_chains {}
if {[info exists ::env(TILE_CHAINS)]} {
  if {![file exists $::env(TILE_CHAINS)]} {
    fail "no chain table of the tile ($::env(TILE_CHAINS))"
  } else {
    set block_chains [read_block_chains $::env(TILE_CHAINS)]
  }
}
set chain_count [llength [bus_names scan_in]]
if {[catch {trace_chains $chain_count $block_chains} chains]} {
  fail "scan: $chains"
} else {
  foreach failure [chain_failures $design $chains] {
    fail "scan: $failure"
  }
  set lengths [lsort -integer [lmap {chain entry} $chains { lindex $entry 1 }]]
  puts "chains: $chain_count of [lindex $lengths 0] to [lindex $lengths end] flops"
}

foreach failure [lrange $failures 0 29] {
  puts "  $failure"
}
if {[llength $failures]} {
  puts "FLOORPLAN FAIL: $level, [llength $failures] faults"
  exit 1
}
puts "FLOORPLAN PASS: $level"
