# Abstract and timing view of a hardened level, one corner a session
source flow/common.tcl
set corner $::env(CORNER)
set views [file join $build views]
file mkdir $views

read_db $::env(INPUT)
read_timing $corner
set ::clock_tree_built [tree_built]

# The top drives the clock pin itself: a driving cell here would be counted
# into every arc of the view
set channel [open constraints/${level}_func.sdc]
set lines [split [read $channel] \n]
close $channel
set sdc [file join $views ${level}_func_undriven.sdc]
set channel [open $sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $channel
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name ${level}_$corner -cell_name $level [file join $views ${level}_$corner.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $level.lef]
}
