# Hold buffers of a routed level by the unit of the register that they
# feed (scan: where they feed a scan input), and that register's clock arrival at FF against the mean arrival of
# all registers, which the port budgets count from
#
# LEVEL=gce_top STAGE=holds INPUT=build/gce_top/final.odb SPEF=build/gce_top/final.spef \
#   HOLDS=out.tsv MACRO_LIBS=... MACRO_LEFS=... <router> scripts/hold_buffers.tcl
source flow/common.tcl
source scripts/path_units.tcl
open_stage FF
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

proc arrival {pin} {
  with_output_to_variable text [list report_arrival -scene FF -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Mean clock arrival over the level's own rising-edge registers
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [$pin instance] is_macro]} continue
  set value [arrival $pin]
  if {$value ne ""} { dict set arrivals [get_full_name $pin] $value }
}
if {![dict size $arrivals]} { error "no register clock arrival found" }
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

# Each hold buffer, followed through buffers to the pins that it feeds
set block [ord::get_db_block]
set counts {}
set ends {}
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match hold* [$inst getName]]} continue
  incr total
  set frontier [list $inst]
  set sinks {}
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next {}
    foreach driver $frontier {
      foreach term [$driver getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            lappend sinks [$bterm getName]
          }
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set cell [$load getInst]
          set name [[$cell getMaster] getName]
          if {[regexp {^(HB|BUF)} $name]} {
            lappend next $cell
          } else {
            lappend sinks [string map {\\ {}} "[$cell getName]/[[$load getMTerm] getName]"]
          }
        }
      }
    }
    set frontier $next
  }
  set units [lsort -unique [lmap sink $sinks {
    expr {[regexp {/(SI|SE)$} $sink] ? "scan:[unit_of $sink]" : [unit_of $sink]}
  }]]
  set key [join $units +]
  dict incr counts $key
  foreach sink $sinks {
    set clock_pin "[lindex [split $sink /] 0]/CLK"
    if {[dict exists $arrivals $clock_pin]} {
      dict set ends $key $sink [expr {[dict get $arrivals $clock_pin] - $mean}]
    }
  }
}
if {!$total} { error "no hold buffer found" }

set channel [open $::env(HOLDS) w]
puts $channel "# mean clock arrival at FF [format %.1f $mean] ps over [dict size $arrivals] registers; $total hold buffers"
puts $channel "unit_fed\thold_buffers\tregisters\tarrival_minus_mean_min_ps\tarrival_minus_mean_mean_ps\tarrival_minus_mean_max_ps"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  if {[dict exists $ends $key]} {
    set offsets [dict values [dict get $ends $key]]
    puts $channel [format "%s\t%d\t%d\t%.1f\t%.1f\t%.1f" $key $count [llength $offsets] \
      [tcl::mathfunc::min {*}$offsets] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
      [tcl::mathfunc::max {*}$offsets]]
  } else {
    puts $channel [format "%s\t%d\t0\t\t\t" $key $count]
  }
}
close $channel
puts "hold buffers: $total, mean arrival [format %.1f $mean] ps -> $::env(HOLDS)"
