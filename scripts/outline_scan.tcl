# Scan hops of the routed top's own chains: from each scan flop's scan
# input back through repeaters to the flop or port that drives it
source scripts/outline_open.tcl
set block [ord::get_db_block]

proc centre {object} {
  set box [expr {[string match *dbBTerm* $object] ? [[lindex [$object getBPins] 0] getBBox] : [[$object getInst] getBBox]}]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc source_of {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          return $iterm
        }
        set net [[lindex [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}] 0] getNet]
        break
      }
    }
  }
}

set hops {}
set port_legs {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || [[[lindex [$net getITerms] 0] getInst] getName] eq ""} {
    continue
  }
  set source [source_of $net]
  lassign [centre [$inst findITerm SI]] x0 y0
  lassign [centre $source] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set from [expr {[string match *dbBTerm* $source] ? [$source getName] : [[$source getInst] getName]}]
  dict set next_flop $from [$inst getName]
  if {[string match *dbBTerm* $source]} {
    lappend port_legs $length
  } else {
    lappend hops $length
  }
}
set hops [lsort -real $hops]
puts [format "scan hops: %d, %.0f um in all, mean %.1f um, median %.1f um, longest %.1f um" [llength $hops] \
  [tcl::mathop::+ {*}$hops] [expr {[tcl::mathop::+ {*}$hops] / [llength $hops]}] [lindex $hops [expr {[llength $hops] / 2}]] [lindex $hops end]]
puts [format "legs from the scan_in ports: %d, longest %.1f um" [llength $port_legs] [tcl::mathfunc::max {*}$port_legs]]

# Chains from their scan_in ports, flop by flop
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] || ![dict exists $next_flop [$bterm getName]]} {
    continue
  }
  set count 0
  set at [$bterm getName]
  while {[dict exists $next_flop $at]} {
    set at [dict get $next_flop $at]
    incr count
  }
  lappend lengths [list $chain $count]
}
set lengths [lsort -integer -index 0 $lengths]
puts "chains of the top: [llength $lengths], flops [join [lmap chain $lengths {lindex $chain 1}] { }]"
