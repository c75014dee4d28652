# South pins of three rows of four, and the buses of the second and third
# rows over the first, from the routed top
source scripts/outline_open.tcl
source flow/gce_top.settings.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set tiles [routed_tiles]
lassign $tile_channel channel_x channel_y
lassign $tile_ends west east north
set master [[dict get $tiles 0] getMaster]
set tile_width [um [$master getWidth]]
set width [expr {$west + 4 * $tile_width + 3 * $channel_x + $east}]

# South pins in their order today
set south {}
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == 0} {
    lappend south [list [um [$box xMin]] [$bterm getName]]
  }
}
set south [lsort -real -index 0 $south]
set groups {}
foreach pin $south {
  set name [lindex $pin 1]
  set group [expr {[string match act_ret_* $name] ? "west" : ($name in {clk rst_n} ? "middle" : "east")}]
  dict lappend groups $group $name
}
puts "south pins: [llength $south] ([join [lmap group {west middle east} {format "%s %d" $group [llength [dict get $groups $group]]}] {, }])"

# The pin script's spread over the new edge: whole tracks between pins
proc spread {count start end} {
  global pin_track_pitch pin_track_offset
  set tracks [expr {int(($end - $start) / $pin_track_pitch / max(1, $count - 1))}]
  set first [expr {$pin_track_offset + ceil(($start - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch}]
  list $tracks [expr {$tracks * $pin_track_pitch}] $first [expr {$first + ($count - 1) * $tracks * $pin_track_pitch}]
}
foreach die_width [list [um [[$block getDieArea] xMax]] $width] {
  set middle [expr {$die_width / 2.0}]
  foreach {group start end} [list west 2.0 [expr {$middle - 2.0}] middle [expr {$middle - 0.5}] [expr {$middle + 0.5}] \
      east [expr {$middle + 2.0}] [expr {$die_width - 2.0}]] {
    set count [llength [dict get $groups $group]]
    lassign [spread $count $start $end] tracks pitch first last
    puts [format "  edge %.3f um, %-6s %4d pins: %d tracks, pitch %.3f um, x %.3f to %.3f um; at 2 tracks %.1f um" \
      $die_width $group $count $tracks $pitch $first $last [expr {($count - 1) * 2 * $pin_track_pitch}]]
  }
}

# Signal nets on each tile's pins, and on the two tiles of one column that
# stand behind the first row (tiles 3c + 1 and 3c + 2)
proc tile_nets {tile} {
  set nets {}
  foreach iterm [[dict get $::tiles $tile] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] 1
    }
  }
  dict keys $nets
}
set pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    incr pins
  }
}
puts "tile signal pins: $pins"
for {set column 0} {$column < 4} {incr column} {
  set second [tile_nets [expr {3 * $column + 1}]]
  set third [tile_nets [expr {3 * $column + 2}]]
  set both [lsort -unique [concat $second $third]]
  puts "column $column: tile [expr {3 * $column + 1}] [llength $second] nets, tile [expr {3 * $column + 2}] [llength $third], both [llength $both]"
}

# Sources of each tile's inputs behind their repeaters, and its outputs.
# A source that feeds several tiles can cross the first row once and fan out
# in the channels.
proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc source_of {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return port:[$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![repeater $driver]} {
      return [expr {$driver eq "" ? "none:[$net getName]" : [$driver getName]}]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
proc tile_sources {tile} {
  set sources {}
  foreach iterm [[dict get $::tiles $tile] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      dict set sources [source_of $net] 1
    } else {
      dict set sources output:[$net getName] 1
    }
  }
  dict keys $sources
}
foreach {name group} {"back row today" {1 3 5 7 9 11} "second and third rows" {1 2 4 5 7 8 10 11}} {
  set all {}
  set own 0
  foreach tile $group {
    set sources [tile_sources $tile]
    lappend all {*}$sources
    dict set by_tile $tile $sources
  }
  set all [lsort -unique $all]
  puts "$name: [llength $all] distinct sources and outputs"
}
for {set column 0} {$column < 4} {incr column} {
  set both [lsort -unique [concat [dict get $by_tile [expr {3 * $column + 1}]] [dict get $by_tile [expr {3 * $column + 2}]]]]
  puts "  column $column: [llength $both]"
}

# Tracks over a tile of the first row, and those that the stacked supply vias
# to the tile's M5 straps block: a track is blocked where a wire on it would
# come closer than the layer's spacing to a via pad
set tile_box [[dict get $tiles 0] getBBox]
foreach {layer_name direction} {M7 vertical M6 horizontal} {
  set layer [$tech findLayer $layer_name]
  set pitch [$layer getPitch]
  set half [expr {[$layer getWidth] / 2}]
  set spacing [$layer getSpacing]
  if {$direction eq "vertical"} {
    lassign [list [$tile_box xMin] [$tile_box xMax] 0] low high axis
  } else {
    lassign [list [$tile_box yMin] [$tile_box yMax] 1] low high axis
  }
  set grid [lindex [[$block findTrackGrid $layer] [expr {$axis ? "getGridY" : "getGridX"}]] 0]
  set origin [expr {$grid % $pitch}]
  set first [expr {int(ceil(double($low + $half - $origin) / $pitch))}]
  set last [expr {int(floor(double($high - $half - $origin) / $pitch))}]
  set blocked {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box xMax] < [$tile_box xMin] || [$box xMin] > [$tile_box xMax]
            || [$box yMax] < [$tile_box yMin] || [$box yMin] > [$tile_box yMax]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        lassign [$box getViaXY] via_x via_y
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] ne $layer_name} {
            continue
          }
          if {$axis} {
            lassign [list [expr {$via_y + [$shape yMin]}] [expr {$via_y + [$shape yMax]}]] from to
          } else {
            lassign [list [expr {$via_x + [$shape xMin]}] [expr {$via_x + [$shape xMax]}]] from to
          }
          for {set track [expr {int(floor(double($from - $spacing - $half - $origin) / $pitch))}]} \
              {$track * $pitch + $origin < $to + $spacing + $half} {incr track} {
            set centre [expr {$track * $pitch + $origin}]
            if {$centre + $half > $from - $spacing && $centre - $half < $to + $spacing} {
              dict set blocked $track 1
            }
          }
        }
      }
    }
  }
  set tracks [expr {$last - $first + 1}]
  set free [expr {$tracks - [dict size $blocked]}]
  puts [format "%s %s tracks over a tile: %d, %d blocked by the supply stacks, %d free, %.0f after the adjustment" \
    $layer_name $direction $tracks [dict size $blocked] $free [expr {$free * (1 - [lindex $route_adjustments 1])}]]
}

# Where the back row's inputs are driven from today
set front [lmap tile {0 2 4 6 8 10} {dict get $tiles $tile}]
set back [lmap tile {1 3 5 7 9 11} {dict get $tiles $tile}]
set front_box [[lindex $front 0] getBBox]
set back_bottom [[[lindex $back 0] getBBox] yMin]
set drivers {}
foreach inst $back {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set y [[[$other getInst] getBBox] yMin]
        set place [expr {$y < [$front_box yMin] ? "strip" : ($y >= [$front_box yMax] ? "channel between the rows" : "channels beside the front row")}]
        dict incr drivers $place
      }
    }
    if {[llength [$net getBTerms]]} {
      dict incr drivers port
    }
  }
}
puts "drivers of the back row's inputs: $drivers"

# Routed wires across the front row's middle, by layer, over the tiles and
# in the channels beside them, and across a line through the channel
# between the rows at the middle of each front tile
set middle [expr {([$front_box yMin] + [$front_box yMax]) / 2}]
set channel_low [$front_box yMax]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set vertical {}
set horizontal {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {[$shape yMin] < $middle && [$shape yMax] > $middle} {
        set region channels
        foreach inst $front {
          set box [$inst getBBox]
          if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]} {
            set region tiles
          }
        }
        dict incr vertical "$layer $region"
      }
      if {[$shape yMin] >= $channel_low && [$shape yMax] <= $back_bottom} {
        foreach inst $front {
          set box [$inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          if {[$shape xMin] < $x && [$shape xMax] > $x} {
            dict incr horizontal $layer
          }
        }
      }
    }
  }
}
puts "wires across the front row's middle: [join [lmap key [lsort [dict keys $vertical]] {format "%s %d" $key [dict get $vertical $key]}] {, }]"
puts "wires along the channel between the rows, at the six tile middles: [join [lmap key [lsort [dict keys $horizontal]] {format "%s %d" $key [dict get $horizontal $key]}] {, }]"

# Scan ports of the tiles: from the west edge pin of chain 12 + 4t + k to
# the tile's own pin, Manhattan, in both outlines
set west_count 0
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == 0} {
    incr west_count
  }
}
set tile_scan {}
foreach mterm [$master getMTerms] {
  if {[regexp {^scan_(in|out)\[(\d)\]$} [$mterm getName] -> direction chain]} {
    set box [$mterm getBBox]
    dict set tile_scan "$direction $chain" [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
lassign $tile_channel channel_x channel_y
set tile_height [um [$master getHeight]]
set strip [expr {[info exists ::env(STRIP)] ? $::env(STRIP) : 94.50}]
set height_3x4 [expr {$strip + 3 * $tile_height + 2 * $channel_y + $north}]
foreach {name height rows columns origin_y} [list "two rows of six" [um [[$block getDieArea] yMax]] 2 6 \
    [um [[[dict get $tiles 0] getBBox] yMin]] "three rows of four" $height_3x4 3 4 $strip] {
  lassign [spread $west_count 2.0 [expr {$height - 2.0}]] tracks pitch first
  set total 0
  set longest 0
  for {set tile 0} {$tile < 12} {incr tile} {
    set x [expr {$west + ($tile / $rows) * ($tile_width + $channel_x)}]
    set y [expr {$origin_y + ($tile % $rows) * ($tile_height + $channel_y)}]
    dict for {key offset} $tile_scan {
      lassign $key direction chain
      set index [expr {86 + 2 * (12 + 4 * $tile + $chain) + ($direction eq "out")}]
      set length [expr {$x + $offset + abs($y - ($first + $index * $pitch))}]
      set total [expr {$total + $length}]
      set longest [expr {max($longest, $length)}]
    }
  }
  puts [format "%s: west pins %d on a pitch of %.3f um, tile scan wires %.0f um in all, longest %.0f um" \
    $name $west_count $pitch $total $longest]
}
