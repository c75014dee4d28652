# Shift-mode slack of every chain hop into and out of the tiles, from the
# top's hand-off netlist, parasitics and shift SDC with the tiles' timing
# views at one corner (CORNER, OUTPUT in the environment). A report for the
# run records; the sign-off command judges these paths itself.
source flow/kit.tcl
set corner $::env(CORNER)
set handoff build/gce_top/handoff

foreach lib [concat [kit_libs $corner] build/gce_tile/views/gce_tile_$corner.lib] {
  read_liberty $lib
}
read_verilog $handoff/gce_top.v
link_design gce_top
read_spef $handoff/gce_top.spef
# The hand-off SDC names the SS library of its driving cells
set channel [open $handoff/gce_top_shift.sdc]
set text [string map [list _SS_nldm _${corner}_nldm] [read $channel]]
close $channel
set sdc [file join [file dirname $::env(OUTPUT)] shift_$corner.sdc]
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel
read_sdc $sdc
set_propagated_clock [all_clocks]

proc worst {kind pins direction} {
  set paths [find_timing_paths -path_delay $kind -$direction $pins -group_path_count 1]
  if {![llength $paths]} {
    return untimed
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

set channel [open $::env(OUTPUT) w]
puts $channel "# tile chain in_setup_ps in_hold_ps out_setup_ps out_hold_ps, shift mode at $corner"
set untimed 0
for {set tile 0} {$tile < 12} {incr tile} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set in [get_pins "tile\\\[$tile\\\].u_tile/scan_in\\\[$chain\\\]"]
    set out [get_pins "tile\\\[$tile\\\].u_tile/scan_out\\\[$chain\\\]"]
    set row [list [worst max $in to] [worst min $in to] [worst max $out through] [worst min $out through]]
    incr untimed [llength [lsearch -all $row untimed]]
    puts $channel "$tile $chain [join $row { }]"
  }
}
close $channel
puts "scan hops at $corner: 48 tile chains, $untimed hops untimed"
