# Die, core, rows, tracks, taps and pins
source flow/common.tcl

read_views
read_timing
read_verilog [file join $build 1_synth.v]
link_design $design
read_constraints

# A level whose outline follows its macros reads their sizes here
if {[llength [info procs top_outline]]} {
  top_outline
}
lassign $die_size die_width die_height
lassign $core_margin bottom top left right
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$die_width - $right}] [expr {$die_height - $top}]]
source [file join $kit_dir openRoad make_tracks.tcl]

# Macros before the taps, which cut the rows around them
if {[file exists flow/${design}_macros.tcl]} {
  source flow/${design}_macros.tcl
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/${design}_pins.tcl

report_stage
save_stage
