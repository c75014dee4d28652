# Picture of a placed or routed level, from its DEF
source flow/kit.tcl
set level $::env(LEVEL)
read_lef $tech_lef
foreach lef [concat $cell_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}]] {
  read_lef $lef
}
read_def $::env(INPUT)

# Cells and pins over a light grid: the straps would hide the placement.
# A routed level shows its signal layers too (LAYERS).
set layers [expr {[info exists ::env(LAYERS)] ? $::env(LAYERS) : {M1 M2}}]
set options {}
foreach {control value} {
  Layers/* false
  Nets/Power false
  Nets/Ground false
  Misc/Instances/names false
} {
  lappend options -display_option [list $control $value]
}
foreach layer $layers {
  lappend options -display_option [list Layers/$layer true]
}
save_image {*}$options -width $::env(WIDTH) $::env(OUTPUT)
