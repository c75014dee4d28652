# Pin order of a level's final database, for the hand-off: one line a pin,
# its edge (S, W, N or E), its place in that edge's order (from the west on
# the south and north edges, from the south on the west and east ones), its
# layer and its centre in um; supply straps are left out (DB, OUTPUT in the
# environment)
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set rows {}
foreach bterm [$block getBTerms] {
  # Supply pins are the grid's straps, not part of the order
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    puts "PIN ORDER FAIL: [$bterm getName] has no pin shape"
    exit 1
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list S [expr {$y - [$die yMin]}] W [expr {$x - [$die xMin]}] \
    N [expr {[$die yMax] - $y}] E [expr {[$die xMax] - $x}]]
  set edge S
  set least [dict get $gaps S]
  dict for {side gap} $gaps {
    if {$gap < $least} {
      set edge $side
      set least $gap
    }
  }
  set along [expr {$edge in {S N} ? $x : $y}]
  lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
}
set channel [open $::env(OUTPUT) w]
puts $channel "# edge order pin layer x_um y_um, written from [file tail $::env(DB)] by scripts/pin_order.tcl"
foreach edge {S W N E} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row side along name layer x y
    puts $channel [format "%s %d %s %s %.3f %.3f" $edge $order $name $layer [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
    incr order
  }
}
close $channel
puts "pin order: [llength $rows] pins"
