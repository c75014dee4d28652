# Bad input for the slice check: the level's database with one listed
# register moved four sites east (LEVEL, DB, OUTPUT in the environment)
set level $::env(LEVEL)
source flow/$level.settings.tcl
source scripts/slices.tcl
read_db $::env(DB)

lassign [lindex [slice_sites] 0] inst x y
set step [dict get $slice_layout site_width]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 4 * $step}] $y
puts "moved [$inst getName] by four sites"
write_db $::env(OUTPUT)
