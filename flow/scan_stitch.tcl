# Scan chains stitched by location, one clock domain each, with the flops
# of each clock gate in a row where the settings ask for it
source flow/common.tcl
open_stage

set block [ord::get_db_block]
set db [ord::get_db]

# Chain counts from the package
set package [read [set channel [open rtl/gce_pkg.sv]]]
close $channel
proc package_value {name} {
  if {![regexp "localparam int $name = (\\d+);" $::package -> value]} {
    error "no $name in gce_pkg"
  }
  return $value
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The clock gate whose output clocks a flop, or {} for a flop on the free tree
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "OUTPUT" && [string match ICG* [[[$other getInst] getMaster] getName]]} {
      return [[$other getInst] getName]
    }
  }
  return {}
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock domain. Spare flops join a chain only when an ECO
# takes one.
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  lassign [centre $inst] x y
  dict lappend domains $port [list $x $y $inst]
}

set file [open [file join $reports $stage.chains.rpt] w]
set buffer_master [$db findMaster $scan_out_buffer]
foreach domain $scan_domains {
  lassign $domain port count first
  set count [package_value $count]
  if {![string is integer $first]} {
    set first [package_value $first]
  }
  if {![dict exists $domains $port]} {
    error "no scan flops on $port"
  }
  set flops [lsort -integer -index 0 [dict get $domains $port]]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  if {$size > $scan_max_length} {
    error "$port: [llength $flops] flops need chains of $size, over $scan_max_length"
  }
  for {set k 0} {$k < $count} {incr k} {
    set chain [expr {$first + $k}]
    set strip [lrange $flops [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]

    # Serpentine over an even number of columns, so that the chain starts
    # and ends at the south of its strip
    set columns [expr {2 * max(1, int(round($scan_columns * [llength $strip] / double($size))) / 2)}]
    set per_column [expr {int(ceil([llength $strip] / double($columns)))}]
    set order {}
    for {set c 0} {$c < $columns} {incr c} {
      set column [lrange $strip [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]
      set column [lsort -integer -index 1 $column]
      if {$c % 2} {
        set column [lreverse $column]
      }
      lappend order {*}[lmap flop $column { lindex $flop 2 }]
    }

    # Where the level's settings ask for it, the flops of one clock gate
    # follow each other, from where the serpentine first meets one of them,
    # so that a hop between two of them shares their clock branch down to
    # the gate
    if {[info exists scan_by_gate] && $scan_by_gate} {
      set groups {}
      foreach inst $order {
        dict lappend groups [clock_gate_of $inst] $inst
      }
      set order [concat {*}[dict values $groups]]
    }

    set net [port_net scan_in\[$chain\]]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $net
      }
    }

    # The port was tied low in the netlist: cut it loose and drive it from
    # the chain's last flop through a buffer at the pin
    set bterm [$block findBTerm scan_out\[$chain\]]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      set loads [llength [$old getBTerms]]
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {!$loads} {
        foreach iterm [$old getITerms] {
          if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        odb::dbNet_destroy $old
      }
    }
    set out [odb::dbNet_create $block scan_out_$chain]
    $bterm connect $out
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED

    puts $file "chain $chain $port [llength $order] flops"
    puts "scan chain $chain on $port: [llength $order] flops"
  }
}
close $file

estimate_parasitics -placement
report_stage
save_stage
