# Spare cells of a routed level against its settings
# Env: LEVEL, DB, optional NETLIST (the hand-off netlist, which must hold
# every spare), USED (spares that an ECO may have taken, default 0), and
# PLACES_OUT or PLACES_IN (a file of each spare's master, place and
# orientation, written from the base and compared on an ECO's layout)
set level $::env(LEVEL)
source flow/kit.tcl
source flow/$level.settings.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set allowed_used [expr {[info exists ::env(USED)] ? $::env(USED) : 0}]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "SPARES FAIL: $message"
}

# Expected cells of one cluster
set mix {}
set per_cluster 1
foreach {master count} $spare_cluster {
  dict incr mix $master $count
  incr per_cluster $count
}
dict incr mix [lindex $tie_low 0]

# Spares by cluster
set clusters {}
set cells 0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    incr placed_cells
  }
  set name [$inst getName]
  if {![regexp "^${spare_prefix}(\\d+)_" $name -> index]} {
    continue
  }
  dict lappend clusters $index $inst
  incr cells
}
if {![dict size $clusters]} {
  fail "no spare cells"
}

set used 0
set points {}
dict for {index insts} $clusters {
  set found {}
  set tie_net ""
  foreach inst $insts {
    dict incr found [[$inst getMaster] getName]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      set tie_net [[$inst findITerm [lindex $tie_low 1]] getNet]
    }
  }
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $mix]} {
    fail "cluster $index holds [lsort -stride 2 $found]"
  }
  if {$tie_net eq "" || $tie_net eq "NULL"} {
    fail "cluster $index has no tie net"
    continue
  }

  # Placed and fixed, kept from repair, inputs tied and outputs open unless taken
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![$inst isDoNotTouch]} {
      fail "$name may be sized or removed"
    }
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set tied 1
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
        set tied 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {!$tied || !$open} {
      # A spare taken by an ECO has every input on a net of the design
      # and its output in use
      set stray {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [$iterm getNet] eq $tie_net)} {
          lappend stray [[$iterm getMTerm] getName]
        }
      }
      if {$open} {
        fail "$name drives nothing but has inputs off its tie net"
      } elseif {[llength $stray]} {
        fail "$name is taken but its inputs [join $stray {, }] are tied or open"
      } else {
        incr used
        puts "used spare $name"
      }
    }
  }
  lappend points [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
if {$used > $allowed_used} {
  fail "$used spares are taken, $allowed_used allowed"
}

# Places against the base's
set places {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
}
if {[info exists ::env(PLACES_OUT)]} {
  set channel [open $::env(PLACES_OUT) w]
  dict for {name place} $places {
    puts $channel "$name $place"
  }
  close $channel
}
if {[info exists ::env(PLACES_IN)]} {
  set channel [open $::env(PLACES_IN)]
  set base {}
  foreach line [split [string trim [read $channel]] "\n"] {
    dict set base [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  if {[dict size $base] != [dict size $places]} {
    fail "[dict size $places] spares, the base has [dict size $base]"
  }
  dict for {name place} $base {
    if {![dict exists $places $name]} {
      fail "$name of the base is gone"
    } elseif {[dict get $places $name] ne $place} {
      fail "$name is [dict get $places $name], in the base $place"
    }
  }
}

# Share of the placed cells, under 2%
set share [expr {100.0 * $cells / max(1, $placed_cells)}]
puts [format "spares: %d cells in %d clusters, %.2f%% of %d placed cells, %d taken" \
  $cells [dict size $clusters] $share $placed_cells $used]
if {$share >= 2.0} {
  fail [format "spares are %.2f%% of the placed cells" $share]
}

# Every register within reach of a cluster
set reach [expr {$spare_reach * $dbu}]
set worst 0
set far 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq {}} {
    break
  }
  set worst [expr {max($worst, $nearest)}]
  if {$nearest > $reach} {
    incr far
  }
}
puts [format "worst register %.1f um from a cluster, reach %.1f um" [expr {$worst / $dbu}] $spare_reach]
if {$far} {
  fail "$far registers lie further than $spare_reach um from a cluster"
}

# The hand-off netlist keeps them
if {[info exists ::env(NETLIST)]} {
  set channel [open $::env(NETLIST)]
  set count [regexp -all -line "^\\s*\\w+_ASAP7_\\w+\\s+\\\\?${spare_prefix}\\d+_" [read $channel]]
  close $channel
  if {$count != $cells} {
    fail "the netlist holds $count spares, the layout $cells"
  }
}

if {[llength $failures]} {
  puts "SPARES FAIL: $level, [llength $failures] failures"
  exit 1
}
puts "SPARES PASS: $level"
