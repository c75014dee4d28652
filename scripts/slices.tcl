# Sites of the datapath registers, computed from their names
#
# Tile: slice (l, i) is column 4l + i from the west and holds operand byte i
# of lane l and every register of output channel i of lane l, in bands that
# stack north of the pins (slice_bands of the level's settings).

proc slice_layout {} {
  global slice_layout
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  dict set slice_layout left [$core xMin]
  dict set slice_layout right [$core xMax]
  dict set slice_layout bottom [$core yMin]
  dict set slice_layout site_width [$site getWidth]
  dict set slice_layout row_height [$site getHeight]

  # Lanes, from the tile's op_valid bits, so that the script needs no more
  # than the database and the level's settings
  if {[$block getName] eq "gce_tile"} {
    set terms [$block getBTerms]
  } else {
    set master [[ord::get_db] findMaster gce_tile]
    if {$master eq "NULL"} {
      error "no gce_tile in the database"
    }
    set terms [$master getMTerms]
  }
  set lanes [llength [lsearch -all -regexp [lmap term $terms { $term getName }] {^op_valid\[\d+\]$}]]
  if {!$lanes} {
    error "gce_tile has no op_valid bits"
  }
  dict set slice_layout lanes $lanes
  dict set slice_layout slices [expr {4 * $lanes}]

  # Taps and end caps are fixed before the slices, so a register that would
  # overlap one moves east past it
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  dict set slice_layout taps $taps
}

# {slice band index} of a tile register, or {} for any other instance
proc gce_tile_register {name} {
  set name [string map {\\ {}} $name]
  set lane {g_lane\[(\d+)\]\.u_lane\.g_channel\[(\d+)\]}
  if {[regexp "^$lane\\.(operand_q|sum_q)\\\[(\\d+)\\\]" $name -> l i band bit]} {
    return [list [expr {4 * $l + $i}] [string range $band 0 end-2] $bit]
  }
  if {[regexp "^$lane\\.g_product\\\[(\\d+)\\\]\\.product_(sum|carry)_q\\\[(\\d+)\\\]" $name -> l i k row bit]} {
    # Sum row bits 14:0, carry row bits 15:5
    set offset [expr {$row eq "sum" ? $bit : 10 + $bit}]
    return [list [expr {4 * $l + $i}] product [expr {26 * $k + $offset}]]
  }
  if {[regexp "^$lane\\.g_slot\\\[(\\d+)\\\]\\.(accumulator|drain)_q\\\[(\\d+)\\\]" $name -> l i s band bit]} {
    return [list [expr {4 * $l + $i}] $band [expr {24 * $s + $bit}]]
  }
  return {}
}

# Lower left corner {x y} in database units of a register's site. The
# registers of one band row are spread evenly over their slice, then moved
# east, in order, past the taps and each other.
proc gce_tile_site {slice band index width} {
  global slice_layout slice_bands
  dict with slice_layout {}
  set spec [lsearch -inline -index 0 $slice_bands $band]
  lassign $spec - count columns step first
  if {$index >= $count} {
    error "$band register $index is past the band's $count"
  }
  set slice_width [expr {($right - $left) / double($slices)}]
  set slice_left [expr {$left + $slice * $slice_width}]
  set pitch [expr {$slice_width / $columns}]
  set row [expr {$index / $columns}]
  set y [expr {$bottom + ($first + $step * $row) * $row_height}]
  set row_taps [expr {[dict exists $taps $y] ? [lsort -integer -index 0 [dict get $taps $y]] : {}}]

  set cursor [expr {$left + $site_width * int(ceil(($slice_left - $left) / $site_width))}]
  for {set column 0} {$column <= $index % $columns} {incr column} {
    set x [expr {$slice_left + ($column + 0.5) * $pitch - $width / 2.0}]
    set x [expr {max($cursor, $left + $site_width * int(round(($x - $left) / $site_width)))}]
    foreach tap $row_taps {
      lassign $tap tap_left tap_right
      if {$x < $tap_right && $x + $width > $tap_left} {
        set x $tap_right
      }
    }
    set cursor [expr {$x + $width}]
  }
  if {$cursor > $slice_left + $slice_width} {
    error "$band register $index of slice $slice runs past its slice"
  }
  list $x $y
}

proc gce_tile_expected {} {
  global slice_layout slice_bands
  set total 0
  foreach spec $slice_bands {
    incr total [lindex $spec 1]
  }
  expr {$total * [dict get $slice_layout slices]}
}

# {instance x y} of every listed register of the block
proc slice_sites {} {
  global design
  slice_layout
  set sites [${design}_sites]
  set expected [${design}_expected]
  if {[llength $sites] != $expected} {
    error "found [llength $sites] slice registers, expected $expected"
  }
  return $sites
}

proc registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc gce_tile_sites {} {
  set sites {}
  foreach inst [registers] {
    set register [gce_tile_register [$inst getName]]
    if {[llength $register]} {
      lappend sites [list $inst {*}[gce_tile_site {*}$register [[$inst getMaster] getWidth]]]
    }
  }
  return $sites
}

# Top: the crossbar's input registers sit north of their return pins, its
# output registers under the tile pin that they drive, in a band for each
# row of tiles. Where registers would overlap, the later
# one (by pin position, then name) takes the next row of its band.

# {pin tile} that a crossbar register serves, or {} for any other instance
proc gce_top_register {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_xbar\.bank\[(\d+)\]\.lane\[(\d+)\]\.octet\[(\d+)\]\.data_q\[(\d+)\]} $name -> b l j k]} {
    set lanes [dict get $::slice_layout lanes]
    return [list "act_ret_data\[[expr {32 * ($lanes * $b + $l) + 8 * $j + $k}]\]" {}]
  }
  set row {^u_xbar\.column\[(\d+)\]\.u_column\.row\[(\d+)\]\.}
  if {[regexp "${row}lane\\\[(\\d+)\\\]\\.operand\\\[(\\d+)\\\]\\.data_q\\\[(\\d+)\\\]" $name -> c r l i k]} {
    return [list "op_data\[[expr {32 * $l + 8 * $i + $k}]\]" [expr {2 * $c + $r}]]
  }
  if {[regexp "${row}valid_q\\\[(\\d+)\\\]" $name -> c r l]} {
    return [list "op_valid\[$l\]" [expr {2 * $c + $r}]]
  }
  if {[regexp "${row}slot_out_q\\\[(\\d+)\\\]" $name -> c r k]} {
    return [list "op_slot\[$k\]" [expr {2 * $c + $r}]]
  }
  if {[regexp "${row}(first|last|bank)_out_q\\\$" $name -> c r flag]} {
    return [list "op_$flag" [expr {2 * $c + $r}]]
  }
  if {[result_band] && [regexp {^u_collector\.result_byte_q\[(\d+)\]\[(\d+)\]} $name -> t k]} {
    return [list "res_data\[$k\]" $t]
  }
  return {}
}

# Where a level's settings ask for it, the collector's result byte registers
# stand in the band of their tile's row, over the tile's result pins
proc result_band {} {
  expr {[info exists ::result_band] && $::result_band}
}

proc gce_top_expected {} {
  set lanes [dict get $::slice_layout lanes]
  expr {384 * $lanes + 12 * (32 * $lanes + $lanes + 6) + ([result_band] ? 12 * 8 : 0)}
}

proc gce_top_sites {} {
  global slice_layout input_band_row output_band_clearance band_depth
  set block [ord::get_db_block]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gce_tile" && [regexp {tile\\?\[(\d+)\\?\]} [$inst getName] -> t]} {
      dict set tiles $t $inst
    }
  }
  # The strip's rows end at the first row's south edge
  set strip_top [[[dict get $tiles 0] getBBox] yMin]
  set strip_rows [expr {($strip_top - [dict get $slice_layout bottom]) / [dict get $slice_layout row_height]}]
  dict for {band clearance} $output_band_clearance {
    dict set output_band_rows $band [expr {$strip_rows - $clearance - $band_depth}]
  }

  # Registers by band, with the centre of the pin that each serves
  set bands {}
  foreach inst [registers] {
    set register [gce_top_register [$inst getName]]
    if {![llength $register]} {
      continue
    }
    lassign $register pin tile
    if {$tile eq ""} {
      set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
      set band input
      set first $input_band_row
      set depth [expr {[info exists ::input_band_depth] ? $::input_band_depth : $band_depth}]
    } else {
      set box [[[dict get $tiles $tile] findITerm $pin] getBBox]
      set band [expr {$tile % $::tile_rows}]
      set first [dict get $output_band_rows $band]
      set depth $band_depth
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    dict lappend bands $band [list $centre [$inst getName] $inst $first $depth]
  }

  dict with slice_layout {}
  set sites {}
  dict for {band members} $bands {
    set rows {}
    foreach member [lsort -integer -index 0 [lsort -index 1 $members]] {
      lassign $member centre name inst first depth
      set width [[$inst getMaster] getWidth]
      set x [expr {$left + $site_width * int(round(($centre - $width / 2.0 - $left) / $site_width))}]
      set placed 0
      for {set row 0} {$row < $depth && !$placed} {incr row} {
        set y [expr {$bottom + ($first + $row) * $row_height}]
        set taken [expr {[dict exists $rows $row] ? [dict get $rows $row] : {}}]
        if {[dict exists $taps $y]} {
          lappend taken {*}[dict get $taps $y]
        }
        set free 1
        foreach interval $taken {
          lassign $interval from to
          if {$x < $to && $x + $width > $from} {
            set free 0
          }
        }
        if {$free} {
          dict lappend rows $row [list $x [expr {$x + $width}]]
          lappend sites [list $inst $x $y]
          set placed 1
        }
      }
      if {!$placed} {
        error "no room in the $band band for $name"
      }
    }
  }
  return $sites
}

# Places and fixes every listed register on its site
proc place_slices {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set sites [slice_sites]
  foreach site $sites {
    lassign $site inst x y
    if {![dict exists $rows $y]} {
      error "no row at the site of [$inst getName]"
    }
    $inst setOrient [dict get $rows $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  return [llength $sites]
}

# Names every listed register that is unplaced or off its site
proc check_slices {} {
  set failures {}
  set sites [slice_sites]
  foreach site $sites {
    lassign $site inst x y
    set name [$inst getName]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend failures "unplaced $name"
      continue
    }
    lassign [$inst getLocation] at_x at_y
    if {$at_x != $x || $at_y != $y} {
      lappend failures [format "off site %s: at (%.3f %.3f), site (%.3f %.3f)" $name \
        [ord::dbu_to_microns $at_x] [ord::dbu_to_microns $at_y] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  list [llength $sites] $failures
}
