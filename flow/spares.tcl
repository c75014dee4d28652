# Spare cells in clusters, placed and fixed ahead of global placement
source flow/common.tcl
open_stage
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Trial placement in a session of its own, which leaves this one's netlist
# as it is
set registers_file [file join $build $stage.registers]
set ::env(REGISTERS) $registers_file
exec [info nameofexecutable] -threads $::env(THREADS) -no_splash -no_init -exit flow/spare_trial.tcl >@ stdout 2>@ stderr

# Registers binned on the candidate grid
set grid [expr {round($spare_grid * $dbu)}]
set reach [expr {$spare_reach * $dbu}]
set cover_reach [expr {$reach - $grid * sqrt(2) / 2 - $spare_reach_margin * $dbu}]
set bins {}
set registers {}
set channel [open $registers_file]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line x y name
  set unit [expr {[regexp {^([A-Za-z_]+)[^.]*\.} $name -> prefix] ? $prefix : "level"}]
  lappend registers [list $x $y $unit]
  dict incr bins "[expr {$x / $grid}] [expr {$y / $grid}]"
}
close $channel
if {![llength $registers]} {
  error "no registers to cover"
}

# Greedy cover of weighted bins: the bin that reaches the most weight left,
# until none is left. Returns the centres chosen.
proc cover {bins radius grid {centres {}}} {
  set steps [expr {int(ceil($radius / $grid))}]
  set near {}
  dict for {bin count} $bins {
    lassign $bin i j
    set list {}
    for {set di -$steps} {$di <= $steps} {incr di} {
      for {set dj -$steps} {$dj <= $steps} {incr dj} {
        if {hypot($di, $dj) * $grid <= $radius && [dict exists $bins "[expr {$i + $di}] [expr {$j + $dj}]"]} {
          lappend list "[expr {$i + $di}] [expr {$j + $dj}]"
        }
      }
    }
    dict set near $bin $list
  }
  set left $bins
  foreach centre $centres {
    lassign $centre ci cj
    dict for {bin count} $left {
      lassign $bin i j
      if {hypot($i - $ci, $j - $cj) * $grid <= $radius} {
        dict unset left $bin
      }
    }
  }
  set chosen {}
  while {[dict size $left]} {
    set best {}
    set best_gain 0
    dict for {bin list} $near {
      set gain 0
      foreach other $list {
        if {[dict exists $left $other]} {
          incr gain [dict get $left $other]
        }
      }
      if {$gain > $best_gain} {
        set best $bin
        set best_gain $gain
      }
    }
    lappend chosen $best
    foreach other [dict get $near $best] {
      dict unset left $other
    }
  }
  return $chosen
}

# Control units first, with a shorter reach: a change most often lands in
# their logic, and their cones span few registers but many gates
set control_bins {}
set centres {}
if {[info exists spare_control_units]} {
  foreach register $registers {
    lassign $register x y unit
    if {$unit in $spare_control_units} {
      dict incr control_bins "[expr {$x / $grid}] [expr {$y / $grid}]"
    }
  }
  set centres [cover $control_bins [expr {($spare_control_reach - $spare_reach_margin) * $dbu - $grid * sqrt(2) / 2}] $grid]
}
set control_count [llength $centres]

# Then where the trial put every register, with half a bin and a margin
# inside the reach, since the registers move again in the real placement
lappend centres {*}[cover $bins $cover_reach $grid $centres]
set first_count [llength $centres]

# Then wherever a register could still go: every bin of the rows that lies
# beyond the reach of those clusters gets one, with half a bin and the
# cluster's own spread inside the reach
set sites {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set j [expr {([$box yMin] + [$box yMax]) / 2 / $grid}]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $grid} {
    dict set sites "[expr {$x / $grid}] $j" 1
  }
}
set site_reach [expr {$reach - $grid * sqrt(2) / 2 - 2 * $dbu}]
lappend centres {*}[cover $sites $site_reach $grid $centres]
puts "spares: $control_count clusters for the control units, [expr {$first_count - $control_count}] more for [llength $registers] registers, [expr {[llength $centres] - $first_count}] more for the rest of the rows"


# Occupied spans of each row: taps and slice registers. Rows stop short of
# the macros, so these are one row high.
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_span {spans left right} {
  foreach span $spans {
    lassign $span x0 x1
    if {$left < $x1 && $right > $x0} {
      return 0
    }
  }
  return 1
}

# Cluster's cells and width
set cluster {}
set width 0
foreach {name count} $spare_cluster {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no spare master $name"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend cluster $master
    incr width [$master getWidth]
  }
}
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]
lappend cluster $tie_master
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]

# Nearest free span of a width to a point: {row x cost}, or {}
proc nearest_span {cx cy width} {
  global rows occupied site_width
  set best {}
  set best_cost {}
  foreach row $rows {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
    if {$best_cost ne {} && $dy >= $best_cost} {
      continue
    }
    set spans [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
    set origin [$box xMin]
    set last [expr {[$box xMax] - $width}]
    if {$last < $origin} {
      continue
    }
    set start [expr {$origin + max(0, ($cx - $width / 2 - $origin) / $site_width) * $site_width}]
    set start [expr {min($start, $origin + ($last - $origin) / $site_width * $site_width)}]
    for {set step 0} {$step * $site_width <= [$box xMax] - $origin} {incr step} {
      set found {}
      foreach x [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
        if {$x >= $origin && $x <= $last && [free_span $spans $x [expr {$x + $width}]]} {
          set found $x
          break
        }
      }
      if {$found ne {}} {
        set cost [expr {$dy + abs($found + $width / 2 - $cx)}]
        if {$best_cost eq {} || $cost < $best_cost} {
          set best [list $row $found $cost]
          set best_cost $cost
        }
        break
      }
    }
  }
  return $best
}

# Each cell of a cluster on the free sites nearest its centre, the largest
# first. In a channel between tiles a cluster takes several rows.
set report [open [file join $reports $stage.rpt] w]
set placed 0
set index 0
set clusters {}
set order [lsort -decreasing -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $cluster]
foreach bin $centres {
  lassign $bin i j
  set cx [expr {$i * $grid + $grid / 2}]
  set cy [expr {$j * $grid + $grid / 2}]

  # Every input on the tie net, every output open, and nothing of it may be
  # sized, buffered or removed
  set tie_net [odb::dbNet_create $block ${spare_prefix}${index}_low]
  set number 0
  set sum_x 0
  set sum_y 0
  set worst 0
  foreach master $order {
    if {$master eq $tie_master} {
      set inst [odb::dbInst_create $block $tie_master ${spare_prefix}${index}_tie]
      [$inst findITerm $tie_pin] connect $tie_net
    } else {
      set inst [odb::dbInst_create $block $master ${spare_prefix}${index}_$number]
      incr number
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    set width [$master getWidth]
    set spot [nearest_span $cx $cy $width]
    if {$spot eq {}} {
      error "no room for spare cluster $index near [expr {$cx / $dbu}] [expr {$cy / $dbu}]"
    }
    lassign $spot row x cost
    set y [[$row getBBox] yMin]
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr sum_x [expr {$x + $width / 2}]
    incr sum_y [expr {$y + [$master getHeight] / 2}]
    set worst [expr {max($worst, $cost)}]
    incr placed
  }
  $tie_net setDoNotTouch 1
  set px [expr {$sum_x / [llength $order]}]
  set py [expr {$sum_y / [llength $order]}]
  lappend clusters [list $px $py]
  puts $report [format "cluster %d at %.2f %.2f for %.1f %.1f: %d cells, furthest %.1f um off" $index \
    [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
    [llength $order] [expr {double($worst) / $dbu}]]
  incr index
}
global_connect

# Reach of the placed clusters from each register's trial place
set far 0
set worst 0
set units {}
foreach register $registers {
  lassign $register x y unit
  set nearest {}
  foreach point $clusters {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  set worst [expr {max($worst, $nearest)}]
  if {$nearest > $reach} {
    incr far
  }
  if {![dict exists $units $unit] || [dict get $units $unit] < $nearest} {
    dict set units $unit $nearest
  }
}
puts $report [format "spares %d cells in %d clusters, worst register %.1f um from a cluster (reach %.1f um)" \
  $placed [llength $centres] [expr {$worst / $dbu}] $spare_reach]
dict for {unit distance} $units {
  puts $report [format "  %-24s %.1f um" $unit [expr {$distance / $dbu}]]
}
close $report
puts [format "spares: %d cells in %d clusters, worst register %.1f um away" $placed [llength $centres] [expr {$worst / $dbu}]]
if {$far} {
  error "$far registers lie further than $spare_reach um from a cluster"
}

save_stage
