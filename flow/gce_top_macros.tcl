# The twelve tiles, all R0: column c holds tile 2c in front and 2c + 1 behind

lassign $tile_origin tile_x tile_y
lassign $tile_pitch pitch_x pitch_y
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gce_tile"} {
    continue
  }
  if {![regexp {tile\\?\[(\d+)\\?\]} [$inst getName] -> tile]} {
    error "tile instance [$inst getName] has no index"
  }
  set column [expr {$tile / 2}]
  set row [expr {$tile % 2}]
  set x [expr {$tile_x + $column * $pitch_x}]
  set y [expr {$tile_y + $row * $pitch_y}]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 12} {
  error "placed $placed tiles, not 12"
}
