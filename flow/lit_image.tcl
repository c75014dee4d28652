# Picture of a routed level with some cells lit: every instance whose name
# matches LIT in group 0, and those named in TAKEN (a file of names) in
# group 1. AREA (um) limits the picture to a part of the die.
source flow/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}]] {
  read_lef $lef
}
read_def $::env(INPUT)

set options {}
foreach {control value} {
  Layers/* false
  Nets/Power false
  Nets/Ground false
  Misc/Instances/names false
} {
  lappend options -display_option [list $control $value]
}
lappend options -display_option [list Layers/M1 true]

set taken {}
if {[info exists ::env(TAKEN)]} {
  set channel [open $::env(TAKEN)]
  set taken [string trim [read $channel]]
  close $channel
}
set lit 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {$name in $taken} {
    gui::highlight_inst $name 1
    incr lit
  } elseif {[regexp $::env(LIT) $name]} {
    gui::highlight_inst $name 0
    incr lit
  }
}
if {!$lit} {
  error "no cell matches $::env(LIT)"
}
# The GUI draws nothing offscreen without an area: the die by default
if {[info exists ::env(AREA)]} {
  lappend options -area $::env(AREA)
} else {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lappend options -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
}
save_image {*}$options -width $::env(WIDTH) $::env(OUTPUT)
exit
