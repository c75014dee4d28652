# Signal pins of the tile, all on the south edge in slice order from the west

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_left}]

proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc bits {name first count} {
  return [lrange [bus $name] $first [expr {$first + $count - 1}]]
}

set lanes [llength [bus op_valid]]
set slices [expr {4 * $lanes}]
set slice_width [expr {$core_width / $slices}]
proc slice_x {position} {
  expr {$::core_left + $position * $::slice_width}
}

# Pin groups, each centred on the logic that it feeds or comes from
set groups {}

# Slice (l, i) takes operand byte i of lane l. Channel j's weights feed the
# products of slices j, 4 + j, .. and sit between them.
for {set slice 0} {$slice < $slices} {incr slice} {
  set names [bits op_data [expr {8 * $slice}] 8]
  set lane [expr {$slice / 4}]
  set channel [expr {$slice - 2 * ($lanes - 1)}]
  if {$channel >= 0 && $channel < 4} {
    lappend names {*}[bits wgt_load_data [expr {32 * $channel}] 32]
  }
  lappend groups [list [slice_x [expr {$slice + 0.5}]] $names]
}

# Lane valid in the middle of its lane
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend groups [list [slice_x [expr {4 * $lane + 2}]] [bits op_valid $lane 1]]
}

# Token, bank load, parameters, drain and result in the middle, where the
# shared control and the requantizer sit
set middle {clk rst_n op_first op_last op_bank wgt_load wgt_load_bank relu_en param_valid drain_valid res_valid}
foreach name {op_slot param_channel param_field param_data drain_lane drain_slot drain_channel res_data} {
  lappend middle {*}[bus $name]
}
lappend groups [list [slice_x [expr {$slices / 2.0}]] $middle]

# Chain k runs through the k-th of the tile from the west
set chains [llength [bus scan_in]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [slice_x [expr {($chain + 0.5) * $slices / $chains}]]
  lappend groups [list $centre [concat [bits scan_in $chain 1] [bits scan_out $chain 1]]]
}
lappend groups [list [slice_x [expr {$slices / 2.0}]] scan_en]

# Place the groups west to east on every other track, each as near its
# centre as the groups west of it allow
set step [expr {$pin_track_pitch * $pin_track_step}]
set cursor $core_left
foreach group [lsort -real -index 0 $groups] {
  lassign $group centre names
  set x [expr {max($cursor, $centre - $step * ([llength $names] - 1) / 2.0)}]
  set x [expr {$pin_track_offset + ceil(($x - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {[lindex $pin_size 1] / 2.0}]] -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  set cursor $x
}
if {$cursor > $core_left + $core_width} {
  error "south edge pins run past the core: [format %.2f $cursor] um"
}

# Every signal pin must be placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] is not placed"
  }
}
