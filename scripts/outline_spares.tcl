# Spare clusters that the rows of each outline need so that every site lies
# within reach of one, by the greedy cover of the spare stage (tclsh)
source flow/gce_top.settings.tcl
set grid $spare_grid
set site_reach [expr {$spare_reach - $grid * sqrt(2) / 2 - 2}]
set row_height 0.27
lassign $core_margin margin

# Bins of the rows outside the tiles and their halo
proc row_bins {width height origin_x origin_y columns rows} {
  global grid row_height margin macro_halo
  set tile_width 62.64
  set tile_height 72.63
  lassign $::tile_channel channel_x channel_y
  set bins {}
  for {set y [expr {$margin + $row_height / 2}]} {$y < $height - $margin} {set y [expr {$y + $row_height}]} {
    for {set x $margin} {$x < $width - $margin} {set x [expr {$x + $grid}]} {
      set inside 0
      for {set column 0} {$column < $columns && !$inside} {incr column} {
        for {set row 0} {$row < $rows && !$inside} {incr row} {
          set left [expr {$origin_x + $column * ($tile_width + $channel_x) - $macro_halo}]
          set bottom [expr {$origin_y + $row * ($tile_height + $channel_y) - $macro_halo}]
          if {$x >= $left && $x < $left + $tile_width + 2 * $macro_halo
              && $y >= $bottom && $y < $bottom + $tile_height + 2 * $macro_halo} {
            set inside 1
          }
        }
      }
      if {!$inside} {
        dict set bins "[expr {int($x / $grid)}] [expr {int($y / $grid)}]" 1
      }
    }
  }
  return $bins
}

# Greedy cover: the bin that reaches the most bins left, until none is left
proc cover {bins radius} {
  global grid
  set steps [expr {int(ceil($radius / $grid))}]
  set near {}
  dict for {bin weight} $bins {
    lassign $bin i j
    set list {}
    for {set di -$steps} {$di <= $steps} {incr di} {
      for {set dj -$steps} {$dj <= $steps} {incr dj} {
        set other "[expr {$i + $di}] [expr {$j + $dj}]"
        if {hypot($di, $dj) * $grid <= $radius && [dict exists $bins $other]} {
          lappend list $other
        }
      }
    }
    dict set near $bin $list
  }
  set left $bins
  set chosen 0
  while {[dict size $left]} {
    set best {}
    set best_gain 0
    dict for {bin list} $near {
      set gain 0
      foreach other $list {
        incr gain [dict exists $left $other]
      }
      if {$gain > $best_gain} {
        set best $bin
        set best_gain $gain
      }
    }
    foreach other [dict get $near $best] {
      dict unset left $other
    }
    dict unset near $best
    incr chosen
  }
  return $chosen
}

set strip [expr {[info exists ::env(STRIP)] ? $::env(STRIP) : 94.50}]
lassign $tile_channel channel_x channel_y
set height_3x4 [expr {$strip + 3 * 72.63 + 2 * $channel_y + [lindex $tile_ends 2]}]
foreach {name width height origin_y columns rows} [list \
  "two rows of six" 439.776 219.78 63.45 6 2 \
  "three rows of four" 294.624 $height_3x4 $strip 4 3
] {
  set bins [row_bins $width $height 6.912 $origin_y $columns $rows]
  puts [format "%s: %d bins of %d um, %d clusters reach every one within %.2f um" $name [dict size $bins] $grid \
    [cover $bins $site_reach] $site_reach]
}
