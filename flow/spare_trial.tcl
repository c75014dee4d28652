# Trial placement for the spare clusters: where each register goes in a
# global placement without timing. Only the list is kept.
source flow/common.tcl
open_stage

global_placement -density $place_density -random_seed $place_seed

set channel [open $::env(REGISTERS) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    puts $channel "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [string map {\\ {}} [$inst getName]]"
  }
}
close $channel
