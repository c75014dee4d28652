# Pins of the top: the buffer's buses and the core clock on the south edge in
# the buffer's frozen order, the register port, configuration clock and scan
# on the west edge

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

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

# Places names from start to end on the edge's tracks, evenly spread
proc spread {names start end edge} {
  global pin_layer pin_track_offset pin_track_pitch pin_size
  global west_pin_layer west_track_offset west_track_pitch west_pin_size
  if {$edge eq "south"} {
    lassign [list $pin_layer $pin_track_offset $pin_track_pitch $pin_size] layer offset pitch size
  } else {
    lassign [list $west_pin_layer $west_track_offset $west_track_pitch $west_pin_size] layer offset pitch size
  }
  set tracks [expr {int(($end - $start) / $pitch / max(1, [llength $names] - 1))}]
  if {$tracks < 2} {
    error "[llength $names] pins do not fit between $start and $end um"
  }
  set position [expr {$offset + ceil(($start - $offset) / $pitch) * $pitch}]
  foreach name $names {
    if {$edge eq "south"} {
      set location [list $position [expr {[lindex $size 1] / 2.0}]]
    } else {
      set location [list [expr {[lindex $size 0] / 2.0}] $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $tracks * $pitch}]
  }
}

# South edge: the return bus in bank order from the west corner, the clock
# and core reset at the middle, then the weight, request and write buses
set middle [expr {$die_width / 2.0}]
spread [concat [bus act_ret_data] act_ret_valid] 2.0 [expr {$middle - 2.0}] south
spread {clk rst_n} [expr {$middle - 0.5}] [expr {$middle + 0.5}] south
set east {wgt_valid wgt_ready}
lappend east {*}[bus wgt_data]
lappend east act_req_valid act_req_ready {*}[bus act_req_addr] {*}[bus act_req_lane]
lappend east res_valid res_ready {*}[bus res_data] {*}[bus res_addr]
spread $east [expr {$middle + 2.0}] [expr {$die_width - 2.0}] south

# West edge, from the south: the register port beside its logic at the west
# end of the strip, the configuration clock and reset, then scan. A level
# whose die is much taller than its strip keeps the register port within
# west_register_span of the south edge.
set west {reg_req reg_ack reg_write}
lappend west {*}[bus reg_addr] {*}[bus reg_wdata] {*}[bus reg_rdata]
set west_rest {cfg_clk cfg_rst_n scan_en}
foreach in [bus scan_in] out [bus scan_out] {
  lappend west_rest $in $out
}
if {[info exists west_register_span]} {
  spread $west 2.0 $west_register_span west
  spread $west_rest [expr {$west_register_span + 1.0}] [expr {$die_height - 2.0}] west
} else {
  spread [concat $west $west_rest] 2.0 [expr {$die_height - 2.0}] west
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] is not placed"
  }
}
