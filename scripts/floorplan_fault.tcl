# Bad inputs for the floorplan check: the top's database with one tile
# mirrored (FAULT=rotate), with the return bus's first pin moved to the
# east end of the south edge (FAULT=pin) or with tiles 2 and 5 swapped
# (FAULT=column), and the tile's database with logic
# cells removed until its utilization is 65% (FAULT=sparse); DB, OUTPUT in
# the environment
read_db $::env(DB)
set block [ord::get_db_block]

# Chains run through buffers and inverters only (scan_trace.tcl), so the
# sparse tile keeps those and its flops
source scripts/scan_trace.tcl
proc on_chain {inst} {
  expr {[repeater_kind $inst] >= 0}
}

switch $::env(FAULT) {
  sparse {
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set cells {}
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
      }
      set area [expr {double([$master getWidth]) * [$master getHeight]}]
      set cell_area [expr {$cell_area + $area}]
      if {[$master getType] eq "CORE" && ![regexp {^(TAPCELL|SDF|DFF)} [$master getName]] && ![on_chain $inst]} {
        lappend cells [list $inst $area]
      }
    }
    set removed 0
    foreach cell $cells {
      if {$cell_area <= 0.65 * $core_area} {
        break
      }
      lassign $cell inst area
      odb::dbInst_destroy $inst
      set cell_area [expr {$cell_area - $area}]
      incr removed
    }
    puts [format "%d cells removed, utilization %.1f%%" $removed [expr {100.0 * $cell_area / $core_area}]]
  }
  rotate {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "gce_tile" && [regexp {tile\\?\[3\\?\]} [$inst getName]]} {
        set status [$inst getPlacementStatus]
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        puts "tile 3 mirrored"
      }
    }
  }
  column {
    set places {}
    foreach tile {2 5} {
      set inst [$block findInst "tile\\\[$tile\\\].u_tile"]
      if {$inst eq "NULL"} {
        set inst [$block findInst "tile\[$tile\].u_tile"]
      }
      if {$inst eq "NULL"} {
        error "no instance of tile $tile"
      }
      dict set places $tile [list $inst [$inst getLocation]]
    }
    lassign [dict get $places 2] inst2 location2
    lassign [dict get $places 5] inst5 location5
    foreach {inst location} [list $inst2 $location5 $inst5 $location2] {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    puts "tiles 2 and 5 swapped"
  }
  pin {
    set pin [lindex [[$block findBTerm act_ret_data\[0\]] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set x [expr {[[$block getDieArea] xMax] - 4000}]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x $y0 [expr {$x + $width}] $y1
    puts "act_ret_data\[0\] moved to x = [ord::dbu_to_microns $x] um"
  }
}
write_db $::env(OUTPUT)
