# Timing of the engine across its hierarchy: the top's netlist and
# parasitics with every tile's own netlist and parasitics read under its
# instance (TILE and TOP, each a netlist and SPEF without their suffix, with
# MODE, CORNER, CHECKS and SDC in the environment)
source flow/kit.tcl
set tile $::env(TILE)
set top $::env(TOP)
set mode $::env(MODE)
set corner $::env(CORNER)
set checks $::env(CHECKS)
set sdc $::env(SDC)
set label "$mode $corner"

foreach file [list $tile.v $tile.spef $top.v $top.spef $sdc] {
  if {![file exists $file]} {
    puts "FLAT TIMING FAIL ($label): no $file"
    exit 1
  }
}

# Design
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
read_verilog $tile.v
read_verilog $top.v
link_design -hier gce_top

# Parasitics: the top's, then each tile's under its instance (tile_N, the
# plain name that the inputs give tile[N].u_tile)
read_spef $top.spef
for {set t 0} {$t < 12} {incr t} {
  read_spef -path tile_$t $tile.spef
}

# Every driver with a load must have parasitics; constants from tie cells
# are not timed
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  puts "FLAT TIMING FAIL ($label): no count of unannotated drivers in the report"
  exit 1
}
set missing {}
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
  }
  if {[llength $net] != 1} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend missing $name
  }
}
puts "parasitics: $unannotated drivers unannotated, [llength $missing] of them with loads, $partial partially"
if {[llength $missing] + $partial > 0} {
  puts "  such as [lrange $missing 0 4]"
  puts "FLAT TIMING FAIL ($label): [expr {[llength $missing] + $partial}] loaded drivers without parasitics"
  exit 1
}

# Constraints on the built clock tree, read after the parasitics as in the
# sign-off, so that port budgets count from the mean arrival at the top's
# registers with their wires. The SDC gets one line after the port budget
# procedures are sourced, which leaves the tiles' registers out of the mean
# (scripts/flat_arrival.tcl). CLOCKS=ideal times a placed trial, which has
# no tree yet.
set ideal [expr {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal"}]
set ::clock_tree_built [expr {!$ideal}]
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set at [lsearch -regexp $lines {^\s*source\s+\S*/signoff/sdc\.tcl\s*$}]
if {$at < 0} {
  puts "FLAT TIMING FAIL ($label): $sdc sources no port budget procedures"
  exit 1
}
set lines [linsert $lines [expr {$at + 1}] "source [file normalize scripts/flat_arrival.tcl]"]
set flat_sdc [file join [file dirname $top] [file rootname [file tail $sdc]]_${corner}_flat.sdc]
set channel [open $flat_sdc w]
puts $channel [join $lines \n]
close $channel
read_sdc $flat_sdc
if {!$ideal && $::flat_arrival_dropped == 0} {
  puts "FLAT TIMING FAIL ($label): no tile register was left out of the mean clock arrival; the tile instances are not named tile_N"
  exit 1
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# Slack
set failed 0
foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts [format "%s %s: worst slack %.1f ps, total negative %.1f ps" $label $check $worst $total]
  if {$worst < 0} {
    report_checks -path_delay $side -slack_max 0 -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 1
    incr failed
  }
}
if {$failed} {
  puts "FLAT TIMING FAIL ($label): negative slack"
  exit 1
}
puts "FLAT TIMING PASS ($label)"
