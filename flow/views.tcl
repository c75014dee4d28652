# Abstract and timing view of a hardened level, one corner a session
source flow/common.tcl
set corner $::env(CORNER)
set views [file join $build views]
file mkdir $views

read_db $::env(INPUT)
read_timing $corner
set ::clock_tree_built [tree_built]

# One view serves both modes. It is written from the functional constraints
# without the case analysis on scan_en and without the false paths on the
# scan ports, so that it carries the scan arcs (scan_in and scan_en into the
# registers, the last chain register to scan_out) beside the functional
# ones, and the top's own mode picks between them. A false path from an
# input leaves that input with no setup or hold arc in the model. The top
# drives the clock pin itself: a driving cell here would be counted into
# every arc of the view.
set channel [open constraints/${design}_func.sdc]
set lines [split [read $channel] \n]
close $channel
set lines [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_case_analysis)\M}]
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_false_path\M.*\mscan_(in|out)\M}]
set sdc [file join $views ${level}_views.sdc]
set channel [open $sdc w]
puts $channel [join $lines \n]
close $channel
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name ${level}_$corner -cell_name $design [file join $views ${level}_$corner.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $level.lef]
}
