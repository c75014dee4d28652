# Picture of the cells that the ECO added, lit over the strip of the routed top
source flow/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(MACRO_LEFS)] {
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
foreach layer {M1} {
  lappend options -display_option [list Layers/$layer true]
}

set channel [open $::env(ADDED)]
set names {}
foreach line [split [read $channel] \n] {
  if {[regexp {^added (\S+) } $line -> name]} {
    lappend names $name
  }
}
close $channel
foreach name $names {
  gui::highlight_inst $name 0
}
save_image {*}$options -area $::env(AREA) -width $::env(WIDTH) $::env(OUTPUT)
exit
