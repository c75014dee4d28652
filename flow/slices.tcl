# Datapath registers on their slice sites, fixed before the rest is placed
source flow/common.tcl
read_db $::env(INPUT)
source scripts/slices.tcl

set placed [place_slices]
lassign [check_slices] checked failures
if {[llength $failures]} {
  error "[llength $failures] slice registers off their sites: [lindex $failures 0]"
}
puts "slices: $placed registers placed and fixed"
set file [open [file join $reports $stage.rpt] w]
puts $file "placed $placed"
close $file

save_stage
