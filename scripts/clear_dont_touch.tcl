# A copy of a routed database with no instance or net held dont_touch, so
# that a fault script may change them (DB, OUTPUT in the environment)
read_db $::env(DB)
set block [ord::get_db_block]
set cleared 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    incr cleared
  }
}
puts "dont_touch cleared on $cleared instances and nets"
write_db $::env(OUTPUT)
