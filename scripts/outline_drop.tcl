# Static drop of the routed top at sign-off by region: the strip, each row
# of tiles and the channels (tclsh; sign-off's voltage files of the top)
set folder [expr {[info exists ::env(IR)] ? $::env(IR) : "build/signoff/gce_top/ir"}]
set strip_top 63.45
set tile_height 72.63
set row_pitch 82.62

# Supply of the run, from its script
set channel [open [file join $folder VDD.tcl]]
regexp {set ::so::volts "([0-9.]+)"} [read $channel] -> volts
close $channel

proc region {instance y} {
  if {[regexp {^tile\\?\[(\d+)\\?\]} $instance -> tile]} {
    return "tiles of row [expr {$tile % 2 + 1}]"
  }
  if {$y < $::strip_top} {
    return strip
  }
  return channels
}

foreach net {VDD VSS} {
  set worst {}
  set channel [open [file join $folder $net.voltage.csv]]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    set key [region $instance $y]
    if {![dict exists $worst $key] || $drop > [dict get $worst $key]} {
      dict set worst $key $drop
    }
  }
  close $channel
  foreach key [lsort [dict keys $worst]] {
    puts [format "%s %-16s worst %.2f mV, %.3f%% of %.2f V" $net $key [expr {1000 * [dict get $worst $key]}] \
      [expr {100 * [dict get $worst $key] / $volts}] $volts]
  }
}
