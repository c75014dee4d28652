# Strip height and die area of three rows of four, from the routed top's
# own cell area at the density of its present strip
source scripts/outline_open.tcl
source flow/gce_top.settings.tcl
set block [ord::get_db_block]
set tiles [routed_tiles]
set row_height 0.27
set site_width 0.054
lassign $core_margin margin
set master [[dict get $tiles 0] getMaster]
set tile_width [um [$master getWidth]]
set tile_height [um [$master getHeight]]
set die_width [um [[$block getDieArea] xMax]]
set strip_top [um [[[dict get $tiles 0] getBBox] yMin]]
puts "tile $tile_width x $tile_height um, die width $die_width um, strip $strip_top um"

# Cell area outside the tiles, without fill and taps, in the strip and in the
# channels
set strip_area 0
set channel_area 0
set tap_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "gce_tile" || [lsearch -glob $fill_cells $name] >= 0} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {$name eq $tap_cell} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[um [[$inst getBBox] yMin]] < $strip_top} {
    set strip_area [expr {$strip_area + $area}]
    incr cells
  } else {
    set channel_area [expr {$channel_area + $area}]
    incr cells
  }
}
set core_width [expr {$die_width - 2 * $margin}]
set strip_core [expr {$core_width * ($strip_top - $margin)}]
set density [expr {$strip_area / $strip_core}]
puts [format "cells %d: %.0f um2 in the strip, %.0f um2 in the channels, %.0f um2 of taps" $cells $strip_area $channel_area $tap_area]
puts [format "strip core %.3f x %.2f um = %.0f um2, density %.4f" $core_width [expr {$strip_top - $margin}] $strip_core $density]

# Rows of each band that its registers take today
set strip_rows [expr {round(($strip_top - $margin) / $row_height)}]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_xbar\.bank\[\d+\]\.lane} $name]} {
    set band input
  } elseif {[regexp {^u_xbar\.column\[\d+\]\.u_column\.row\[(\d+)\]\.(lane\[\d+\]\.operand\[\d+\]\.data_q|valid_q|\w+_out_q)} $name -> row]} {
    set band "output $row"
  } else {
    continue
  }
  dict set band_rows $band [expr {round(([um [[$inst getBBox] yMin]] - $margin) / $row_height)}] 1
  dict incr band_registers $band
}
# Cell area in each row of the strip, for the density of the band rows
set row_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "gce_tile" || $name eq $tap_cell || [lsearch -glob $fill_cells $name] >= 0
      || [um [[$inst getBBox] yMin]] >= $strip_top} {
    continue
  }
  set row [expr {round(([um [[$inst getBBox] yMin]] - $margin) / $row_height)}]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  dict set row_area $row [expr {([dict exists $row_area $row] ? [dict get $row_area $row] : 0) + $area}]
}
foreach band [lsort [dict keys $band_rows]] {
  set rows [lsort -integer [dict keys [dict get $band_rows $band]]]
  set area 0
  for {set row [lindex $rows 0]} {$row <= [lindex $rows end]} {incr row} {
    if {[dict exists $row_area $row]} {
      set area [expr {$area + [dict get $row_area $row]}]
    }
  }
  set share [expr {$area / ($core_width * $row_height * ([lindex $rows end] - [lindex $rows 0] + 1))}]
  puts [format "band %s: %d registers in rows %d to %d of %d (%d rows), those rows %.0f%% full" $band \
    [dict get $band_registers $band] [lindex $rows 0] [lindex $rows end] $strip_rows [llength $rows] [expr {100 * $share}]]
}

# Input registers packed north of their pins as the slice script packs them,
# at a pin pitch: rows taken. A register moves to the next row where it
# would overlap a register already placed or a tap; taps stand every other
# tap distance along a row, staggered by one between rows.
proc input_rows {count pitch width} {
  global tap_distance site_width margin
  set step [expr {$site_width * floor($tap_distance / $site_width)}]
  set tap_width 0.108
  set placed {}
  set used 0
  for {set index 0} {$index < $count} {incr index} {
    set left [expr {2.028 + $index * $pitch - $width / 2.0}]
    set right [expr {$left + $width}]
    for {set row 0} {1} {incr row} {
      set first [expr {$margin + ($row % 2 ? 0 : $step)}]
      set tap [expr {$first + 2 * $step * ceil(($left - $tap_width - $first) / (2 * $step))}]
      set free [expr {$tap >= $right}]
      if {$free && [dict exists $placed $row] && [dict get $placed $row] > $left + 1e-9} {
        set free 0
      }
      if {$free} {
        dict set placed $row $right
        set used [expr {max($used, $row + 1)}]
        break
      }
    }
  }
  return $used
}
set register_width [um [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]]
foreach pitch {0.240 0.144} {
  puts "input band at a pin pitch of $pitch um: [input_rows 768 $pitch $register_width] rows"
}

# Three rows of four
lassign $tile_channel channel_x channel_y
lassign $tile_ends west east north
set width [expr {$west + 4 * $tile_width + 3 * $channel_x + $east}]
set tiles_height [expr {3 * $tile_height + 2 * $channel_y + $north}]
set new_core [expr {$width - 2 * $margin}]
set goal 98500.0
puts [format "3x4: width %.3f um (%.3f sites of 0.432), tiles and north margin %.2f um" $width [expr {$width / 0.432}] $tiles_height]
# A third output band, if its rows were kept from other cells, would take
# another band's depth and the gap between bands
set clearances [lsort -integer [dict values $output_band_clearance]]
set third_band [expr {[lindex $clearances end] - [lindex $clearances 0]}]
foreach {case area extra} [list "strip cells" $strip_area 0 "strip cells, third band reserved" $strip_area $third_band \
    "all cells" [expr {$strip_area + $channel_area}] 0] {
  set rows [expr {int(ceil($area / $density / $new_core / $row_height - 1e-9)) + $extra}]
  set strip [expr {$margin + $rows * $row_height}]
  set height [expr {$strip + $tiles_height}]
  puts [format "  %-34s %3d rows, strip %.2f um, die %.3f x %.2f = %.0f um2 (%+.0f against %.0f)" \
    $case $rows $strip $width $height [expr {$width * $height}] [expr {$width * $height - $goal}] $goal]
}
set largest [expr {int(floor(($goal / $width - $tiles_height - $margin) / $row_height + 1e-9))}]
puts [format "  largest strip within the goal: %d rows, %.2f um (die %.0f um2)" $largest \
  [expr {$margin + $largest * $row_height}] [expr {$width * ($margin + $largest * $row_height + $tiles_height)}]]
