# Metal-only ECO on the routed top: a cone synthesized onto the spares'
# masters is built from spare cells, and only wires change
source flow/common.tcl
open_stage {SS FF}
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source tools/spare_route.tcl

# Cells of the start, and where they stand
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $name/$pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "$name/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port at the root of a clock net, through buffers and inverters
# only: a net behind a clock gate gives {}
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set start $net
  set root {}
  for {set hops 0} {$hops < 64} {incr hops} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set source [driver $net]
    if {$source eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[[$source getInst] getMaster] getName]]} {
      break
    }
    set net [[[$source getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set clock_roots($start) $root
  return $root
}

# Setup slack at an output pin, in ps
proc pin_slack {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max
}

# A signal and its copies behind buffers, as {net x y depth slack} at each
# driver
proc copies {net} {
  set result {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    set source [driver $net]
    if {$source ne ""} {
      lappend result [list $net {*}[centre [$source getInst]] $depth [pin_slack $source]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $result
}

# The change's binding, which may query the routed netlist and its timing
source $::env(ECO_BINDING)

# Cone netlist, in the variant that the binding chose: ports and gates
# {name master {pin signal ...}}
set cone_file $::env(ECO_CONE)
if {[info exists cone_variant] && $cone_variant ne ""} {
  set cone_file [file rootname $cone_file]_$cone_variant.v
}
puts "eco: cone $cone_file"
set channel [open $cone_file]
set text [regsub -all {//[^\n]*} [read $channel] {}]
close $channel
if {[regexp {\massign\M} $text]} {
  error "the cone netlist has assign statements"
}
set cone_gates {}
foreach statement [split [string range $text [string first ");" $text] end] ";"] {
  if {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master name body]
      && $master ni {input output wire module}} {
    set pins {}
    foreach {-> pin signal} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
      set signal [string map {" " ""} $signal]
      if {[regexp {^\d*'[bhd]} $signal] || $signal eq ""} {
        error "gate $name pin $pin is tied to '$signal': the cone must have no constants"
      }
      dict set pins $pin $signal
    }
    lappend cone_gates [list $name $master $pins]
  }
}
if {![llength $cone_gates]} {
  error "no gates in $cone_file"
}
puts "eco: [llength $cone_gates] gates in the cone"

# Free spares by master, and the spare flops that the binding asks for
set free {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
    set output_free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output_free 0
      }
    }
    if {$output_free} {
      dict lappend free [[$inst getMaster] getName] $inst
    }
  }
}

# Where each cell of the cone goes: bound registers stand where they are,
# and each gate and spare flop moves to the mean of the pins that it shares
# nets with, over a few rounds from the centre of the bound registers. The
# binding's late ports (cone_late) pull twenty times as hard, so that the
# gates on a path that is already tight sit beside its register.
set late_weight 20
set fixed {}
set sum_x 0
set sum_y 0
foreach {port binding} [concat $cone_inputs $cone_outputs] {
  lassign $binding name pin
  if {![dict exists $cone_flops $name]} {
    set point [centre [find_inst $name]]
    dict set fixed $port $point
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
}
set cone_x [expr {$sum_x / [dict size $fixed]}]
set cone_y [expr {$sum_y / [dict size $fixed]}]

set members {}
foreach gate $cone_gates {
  lassign $gate name master pins
  dict for {pin signal} $pins {
    dict lappend members $signal "gate $name"
  }
}
foreach {port binding} [concat $cone_inputs $cone_outputs] {
  set name [lindex $binding 0]
  dict lappend members $port [expr {[dict exists $cone_flops $name] ? "flop $name" : "port $port"}]
}
set where {}
foreach gate $cone_gates {
  dict set where "gate [lindex $gate 0]" [list $cone_x $cone_y]
}
dict for {flop settings} $cone_flops {
  dict set where "flop $flop" [list $cone_x $cone_y]
}
for {set round 0} {$round < 50} {incr round} {
  set next {}
  dict for {node point} $where {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    dict for {signal list} $members {
      if {$node ni $list} {
        continue
      }
      foreach other $list {
        if {$other eq $node} {
          continue
        }
        lassign $other kind key
        set other_point [expr {$kind eq "port" ? [dict get $fixed $key] : [dict get $where $other]}]
        set weight [expr {$kind eq "port" && $key in $cone_late ? $late_weight : 1}]
        set sum_x [expr {$sum_x + $weight * [lindex $other_point 0]}]
        set sum_y [expr {$sum_y + $weight * [lindex $other_point 1]}]
        incr count $weight
      }
    }
    dict set next $node [expr {$count ? [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] : $point}]
  }
  set where $next
}
puts [format "eco: bound registers centred at %.1f %.1f um" [expr {double($cone_x) / $dbu}] [expr {double($cone_y) / $dbu}]]

proc take_spare {master x y} {
  global free
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
    error "no free spare $master"
  }
  set best {}
  set best_distance {}
  foreach inst [dict get $free $master] {
    lassign [centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return $best
}

# The free spare of a master nearest a driver, with the detour towards its
# far loads counted at a quarter of the weight
proc take_between {master x0 y0 x1 y1} {
  global free
  set best {}
  set best_length {}
  foreach inst [dict get $free $master] {
    lassign [centre $inst] x y
    set length [expr {4 * hypot($x - $x0, $y - $y0) + hypot($x1 - $x, $y1 - $y)}]
    if {$best_length eq {} || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq {}} {
    error "no free spare $master"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return $best
}

# A spare's tie-offs removed, so that its pins can take the cone's nets
proc free_pins {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
}

# Spares for the cone: first the nearest free one of its master to each
# cell's place, the scarcest masters first, then moves and swaps among the
# free spares of the same master while they shorten the cone's nets (the
# late ones count twenty times)
set masters {}
foreach gate $cone_gates {
  dict set masters "gate [lindex $gate 0]" [lindex $gate 1]
}
dict for {flop settings} $cone_flops {
  dict set masters "flop $flop" [dict get $settings master]
}
set assigned {}
set order [lsort -command {apply {{a b} {
  expr {[llength [dict get $::free [dict get $::masters $a]]] - [llength [dict get $::free [dict get $::masters $b]]]}
}}} [dict keys $masters]]
foreach node $order {
  dict set assigned $node [take_spare [dict get $masters $node] {*}[dict get $where $node]]
}
set spot {}
dict for {node inst} $assigned {
  dict set spot $node [centre $inst]
}

proc net_length {signal} {
  global members fixed spot cone_late late_weight
  set xs {}
  set ys {}
  foreach member [dict get $members $signal] {
    lassign $member kind key
    lassign [expr {$kind eq "port" ? [dict get $fixed $key] : [dict get $spot $member]}] x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {$signal in $cone_late ? $late_weight * $length : $length}
}

set node_signals {}
dict for {signal list} $members {
  foreach member $list {
    dict lappend node_signals $member $signal
  }
}
proc node_cost {nodes} {
  global node_signals
  set signals {}
  foreach node $nodes {
    if {[dict exists $node_signals $node]} {
      lappend signals {*}[dict get $node_signals $node]
    }
  }
  set cost 0
  foreach signal [lsort -unique $signals] {
    incr cost [net_length $signal]
  }
  return $cost
}

for {set pass 0} {$pass < 20} {incr pass} {
  set moves 0
  foreach node [dict keys $assigned] {
    set master [dict get $masters $node]
    set before [node_cost [list $node]]
    set best {}
    set best_cost $before
    set here [dict get $spot $node]
    foreach inst [dict get $free $master] {
      dict set spot $node [centre $inst]
      set cost [node_cost [list $node]]
      if {$cost < $best_cost} {
        set best [list free $inst]
        set best_cost $cost
      }
    }
    dict set spot $node $here
    dict for {other inst} $assigned {
      if {$other eq $node || [dict get $masters $other] ne $master} {
        continue
      }
      set pair_before [node_cost [list $node $other]]
      set there [dict get $spot $other]
      dict set spot $node $there
      dict set spot $other $here
      set pair_after [node_cost [list $node $other]]
      dict set spot $node $here
      dict set spot $other $there
      if {$pair_after < $pair_before && $before - ($pair_before - $pair_after) < $best_cost} {
        set best [list swap $other]
        set best_cost [expr {$before - ($pair_before - $pair_after)}]
      }
    }
    if {$best eq {}} {
      continue
    }
    lassign $best kind target
    if {$kind eq "free"} {
      set old [dict get $assigned $node]
      dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $target]
      dict lappend free $master $old
      dict set assigned $node $target
      dict set spot $node [centre $target]
    } else {
      set mine [dict get $assigned $node]
      dict set assigned $node [dict get $assigned $target]
      dict set assigned $target $mine
      dict set spot $node [centre [dict get $assigned $node]]
      dict set spot $target [centre $mine]
    }
    incr moves
  }
  if {!$moves} {
    break
  }
}
puts [format "eco: cone placed on spares after %d passes, weighted length %.1f um" $pass \
  [expr {double([node_cost [dict keys $assigned]]) / $dbu}]]

set touched {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

follow_spare_edits

# Spare flops first: their clock, scan enable and scan input come from the
# nearest register on a leaf of their clock that no gate lies above, and
# they enter that register's chain just ahead of it
set flop_nets {}
dict for {flop settings} $cone_flops {
  set inst [dict get $assigned "flop $flop"]
  lassign [centre $inst] fx fy
  set neighbour {}
  set neighbour_distance {}
  foreach other [$block getInsts] {
    set master [[$other getMaster] getName]
    if {![string match SDF* $master] || [string match ${spare_prefix}* [$other getName]]} {
      continue
    }
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL" || [clock_root $clock] ne [dict get $settings clock]} {
      continue
    }
    lassign [centre $other] ox oy
    set distance [expr {hypot($ox - $fx, $oy - $fy)}]
    if {$neighbour_distance eq {} || $distance < $neighbour_distance} {
      set neighbour $other
      set neighbour_distance $distance
    }
  }
  if {$neighbour eq {}} {
    error "no register on an ungated clock leaf for $flop"
  }
  free_pins $inst
  set output [odb::dbNet_create $block eco_${flop}_q]
  [$inst findITerm QN] connect $output
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set scan [[$neighbour findITerm SI] getNet]
  [$inst findITerm SI] connect $scan
  [$neighbour findITerm SI] disconnect
  [$neighbour findITerm SI] connect $output
  touch $scan
  touch $output
  dict set flop_nets $flop [list $inst $output]
  puts [format "eco: flop %s on %s, %.1f um from %s, whose clock, scan enable and chain it joins" \
    $flop [$inst getName] [expr {$neighbour_distance / $dbu}] [$neighbour getName]]
}

# Cone inputs: of each signal and its copies behind buffers, the one that
# comes soonest, a buffer counted as 40 ps and a micron of wire as 0.8 ps
# at the slow corner, or a spare flop's output. A copy whose own paths keep
# less than 100 ps of setup slack costs twice the shortfall, since the new
# load slows them.
set buffer_ps 40
set tap_slack 100
set wire_ps_per_dbu [expr {0.8 / $dbu}]
proc input_candidates {port} {
  global cone_inputs flop_nets
  lassign [dict get $cone_inputs $port] name pin
  if {[dict exists $flop_nets $name]} {
    return [list [list [lindex [dict get $flop_nets $name] 1] 0 0 0 1e9]]
  }
  set net [pin_net $name $pin]
  if {[[[find_inst $name] findITerm $pin] isInputSignal]} {
    set source [driver $net]
    return [list [list $net {*}[centre [$source getInst]] 0 1e9]]
  }
  copies $net
}

# Gates on their spares
set nets {}
set placed {}
foreach gate $cone_gates {
  set name [lindex $gate 0]
  set inst [dict get $assigned "gate $name"]
  free_pins $inst
  dict set placed $name $inst
}

# Wiring: cone nets are new nets, input ports the nearest copy to each pin
foreach gate $cone_gates {
  lassign $gate name master pins
  set inst [dict get $placed $name]
  lassign [centre $inst] x y
  dict for {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {[dict exists $cone_inputs $signal]} {
      set best {}
      set best_distance {}
      foreach candidate [input_candidates $signal] {
        lassign $candidate net cx cy depth slack
        set distance [expr {hypot($cx - $x, $cy - $y) * $wire_ps_per_dbu + $depth * $buffer_ps
          + 2 * max(0, $tap_slack - $slack)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $net
          set best_distance $distance
          set best_slack $slack
        }
      }
      set net $best
      puts [format "eco: %s/%s takes %s from %s, %.1f ps of slack" [$inst getName] $pin $signal [$net getName] $best_slack]
    } else {
      if {![dict exists $nets $signal]} {
        dict set nets $signal [odb::dbNet_create $block eco_[string map {[ _ ] {} \\ {}} $signal]]
      }
      set net [dict get $nets $signal]
    }
    $iterm connect $net
    touch $net
  }
}

# Cone outputs onto the pins that they drive, the old nets cut from them
foreach {port binding} $cone_outputs {
  lassign $binding name pin
  if {![dict exists $nets $port]} {
    error "no gate drives the cone output $port"
  }
  if {[dict exists $flop_nets $name]} {
    set iterm [[lindex [dict get $flop_nets $name] 0] findITerm $pin]
  } else {
    set iterm [[find_inst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [dict get $nets $port]
}

# Long branches from a spare buffer. A net that the cone drives moves every
# pin beyond the reach onto a spare BUFx4f beside its driver, since the
# spares' own drives are too weak for the strip's distances. A net of the
# base does so for the cone's pins alone, from a shorter reach, so that the
# base's own paths see one buffer pin and a short stub.
set taken [concat [dict values $placed] [lmap record [dict values $flop_nets] { lindex $record 0 }]]
set buffers {}
set buffer_reach [expr {$eco_buffer_reach * $dbu}]
set tap_reach [expr {$eco_tap_reach * $dbu}]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set source [driver $net]
  if {$source eq "" || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  set source_inst [$source getInst]
  if {[string match TIE* [[$source_inst getMaster] getName]]} {
    continue
  }
  lassign [centre $source_inst] sx sy
  set ours [expr {$source_inst in $taken}]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {!$ours && $inst ni $taken} {
      continue
    }
    lassign [centre $inst] x y
    if {hypot($x - $sx, $y - $sy) > ($ours ? $buffer_reach : $tap_reach)} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set far_x 0
  set far_y 0
  foreach iterm $far {
    lassign [centre [$iterm getInst]] x y
    incr far_x $x
    incr far_y $y
  }
  set buffer [take_between $eco_buffer $sx $sy [expr {$far_x / [llength $far]}] [expr {$far_y / [llength $far]}]]
  free_pins $buffer
  set branch [odb::dbNet_create $block eco_branch_[llength $buffers]]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  touch $branch
  lappend buffers $buffer
  lappend taken $buffer
}
puts "eco: [llength $buffers] spare buffers on long branches"

# The spares taken are kept from repair as before
foreach inst $taken {
  $inst setDoNotTouch 1
}

# Routing of the touched nets alone, held cells kept where they stand
set_routing_layers -signal $route_layers -clock $clock_route_layers
lassign [split $route_layers -] bottom top
set violations_file [file join $reports $stage.drc.rpt]
file delete $violations_file
set eco_result [route_spare_edits [dict values $touched] $bottom $top $violations_file]
puts "eco: [dict size $touched] nets rerouted, routing $eco_result"

set channel [open $violations_file]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$violations} {
  write_db [file join $build $stage.failed.odb]
  error "$violations router violations in $violations_file"
}

# No cell added, removed, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend changed "added $name"
    continue
  }
  lassign [dict get $start $name] master location status
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $status ne [$inst getPlacementStatus]} {
    lappend changed "changed $name"
  }
}
dict for {name record} $start {
  if {[$block findInst $name] eq "NULL"} {
    lappend changed "removed $name"
  }
}
set channel [open [file join $reports $stage.cells.txt] w]
puts $channel "spares taken [dict size $placed] gates, [llength $buffers] buffers and [dict size $flop_nets] flops, other cells changed [llength $changed]"
dict for {name inst} $placed {
  puts $channel "gate $name [$inst getName] [[$inst getMaster] getName]"
}
dict for {flop record} $flop_nets {
  puts $channel "flop $flop [[lindex $record 0] getName] [dict get $cone_flops $flop register]"
}
foreach buffer $buffers {
  puts $channel "buffer - [$buffer getName]"
}
foreach line $changed {
  puts $channel $line
}
close $channel
if {[llength $changed]} {
  error "[llength $changed] cells changed, such as [lindex $changed 0]"
}

save_stage
report_stage
