# Bad inputs for the floorplan check: the top's database with one tile
# mirrored (FAULT=rotate) or with the return bus's first pin moved to the
# east end of the south edge (FAULT=pin); DB, OUTPUT in the environment
read_db $::env(DB)
set block [ord::get_db_block]

switch $::env(FAULT) {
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
