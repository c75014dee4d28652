# Fails unless every listed register of a level's database is placed on the
# site that its name gives (LEVEL, DB in the environment)
set level $::env(LEVEL)
source flow/$level.settings.tcl
source scripts/slices.tcl
read_db $::env(DB)

if {[catch {check_slices} result]} {
  puts "SLICE CHECK FAIL: $result"
  exit 1
}
lassign $result checked failures
foreach failure [lrange $failures 0 19] {
  puts $failure
}
if {[llength $failures]} {
  puts "SLICE CHECK FAIL: [llength $failures] of $checked registers unplaced or off their sites"
  exit 1
}
puts "SLICE CHECK PASS: $checked registers on their sites"
