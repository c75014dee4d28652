# The tiles, all R0: column c holds tiles c * rows to c * rows + rows - 1
# from the south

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
  set column [expr {$tile / $tile_rows}]
  set row [expr {$tile % $tile_rows}]
  set x [expr {$tile_x + $column * $pitch_x}]
  set y [expr {$tile_y + $row * $pitch_y}]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != $tile_rows * $tile_columns} {
  error "placed $placed tiles, not [expr {$tile_rows * $tile_columns}]"
}
