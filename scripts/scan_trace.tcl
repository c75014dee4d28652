# Scan chains of a database, traced from each scan_in port through scan
# flops, buffers, inverters and hardened blocks to a scan_out port

proc package_value {name} {
  set channel [open rtl/gce_pkg.sv]
  set package [read $channel]
  close $channel
  if {![regexp "localparam int $name = (\\d+);" $package -> value]} {
    error "no $name in gce_pkg"
  }
  return $value
}

proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# A spare flop that no ECO has taken: its clock pin sits on a tie cell
proc is_unused_spare {inst} {
  set net [input_net $inst CLK]
  if {$net eq "NULL"} {
    return 0
  }
  set source [driver $net]
  expr {$source ne "" && [string match TIE* [[[$source getInst] getMaster] getName]]}
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# 0 for a buffer, 1 for an inverter, -1 for any other cell
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return 0
  }
  if {[regexp {^INV} $master]} {
    return 1
  }
  return -1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

# Output pin that drives a net, or nothing
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# The port behind a clock pin's net, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_port_cache
  set start $net
  if {[info exists clock_port_cache($start)]} {
    return $clock_port_cache($start)
  }
  set port ""
  for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [input_net $inst CLK]
    } elseif {[repeater_kind $inst] >= 0} {
      set net [input_net $inst A]
    } else {
      break
    }
  }
  set clock_port_cache($start) $port
  return $port
}

# Chain loads of a net, through buffers and inverters: a list of
# {kind object inverted}, kind being flop (its SI pin), block (a hardened
# block's scan_in pin) or port (a scan_out port)
proc chain_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $iterm $inverted]
        }
      } elseif {$pin eq "SI" && [is_scan_flop $inst]} {
        lappend found [list flop $inst $inverted]
      } elseif {[set kind [repeater_kind $inst]] >= 0} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inverted ^ $kind}]]
        }
      }
    }
  }
  return $found
}

# Chains of a block given as a dict: chain index -> {length inverted}
proc read_block_chains {file} {
  set chains {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) \S+ (\d+) flops inverted (\d)} $line -> chain length inverted]} {
      dict set chains $chain [list $length $inverted]
    }
  }
  close $channel
  return $chains
}

# Traces every chain of the block. Returns a dict: chain index ->
# {port length inverted flops}, with port the clock port of its flops.
# Errors name the first chain that breaks, forks or mixes clock domains.
proc trace_chains {count {block_chains {}}} {
  set block [ord::get_db_block]
  set chains {}
  set used {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL"} {
      error "chain $chain: no port scan_in\[$chain\]"
    }
    set net [$bterm getNet]
    set length 0
    set inverted 0
    set ports {}
    set members {}
    while 1 {
      if {$net eq "NULL"} {
        error "chain $chain breaks after $length flops: an unconnected output"
      }
      set loads [chain_loads $net]
      if {[llength $loads] == 0} {
        error "chain $chain breaks after $length flops at net [$net getName]"
      }
      if {[llength $loads] > 1} {
        error "chain $chain forks after $length flops at net [$net getName]"
      }
      lassign [lindex $loads 0] kind object through
      set inverted [expr {$inverted ^ $through}]
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          error "chain $chain ends at [$object getName]"
        }
        break
      }
      if {$kind eq "flop"} {
        if {[dict exists $used [$object getId]]} {
          error "chain $chain meets [$object getName] a second time"
        }
        dict set used [$object getId] $chain
        lappend members [$object getName]
        dict set ports [clock_port [input_net $object CLK]] 1
        incr length
        set inverted [expr {$inverted ^ 1}]
        set net [input_net $object QN]
        continue
      }

      # A hardened block: its own chain of the same index as the pin
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      if {![regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
        error "chain $chain enters [$inst getName] at $pin"
      }
      if {![dict exists $block_chains $inner]} {
        error "chain $chain enters [$inst getName], whose chain $inner is unknown"
      }
      if {[dict exists $used [$inst getName]/$inner]} {
        error "chain $chain enters chain $inner of [$inst getName] a second time"
      }
      dict set used [$inst getName]/$inner $chain
      lassign [dict get $block_chains $inner] inner_length inner_inverted
      lappend members "[$inst getName]/$inner"
      dict set ports [clock_port [input_net $inst clk]] 1
      incr length $inner_length
      set inverted [expr {$inverted ^ $inner_inverted}]
      set net [input_net $inst scan_out\[$inner\]]
    }
    if {[dict size $ports] != 1} {
      error "chain $chain has flops on [expr {[dict size $ports] ? [join [dict keys $ports] {, }] : {no clock port}}]"
    }
    dict set chains $chain [list [lindex [dict keys $ports] 0] $length $inverted $members]
  }

  # Every scan flop on a chain
  set missing {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $used [$inst getId]] && ![is_unused_spare $inst]} {
      lappend missing [$inst getName]
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] scan flops on no chain, such as [lindex $missing 0]"
  }
  return $chains
}

# Plain flops that the level's settings keep out of the chains
proc unchained_flops {exclude} {
  set kept {}
  set stray {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst] || [is_scan_flop $inst]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set match 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {$match} {
      lappend kept $name
    } else {
      lappend stray $name
    }
  }
  list $kept $stray
}

# Failures of the chains against the package and the level's settings: the
# chain count, the length limit and the clock of each chain. A tile's chains
# in the top must be those of the interface specification, section Scan.
proc chain_failures {design chains} {
  global scan_domains scan_max_length
  set failures {}
  set clocks {}
  foreach domain $scan_domains {
    lassign $domain port count first
    set count [package_value $count]
    if {![string is integer $first]} {
      set first [package_value $first]
    }
    for {set k 0} {$k < $count} {incr k} {
      dict set clocks [expr {$first + $k}] $port
    }
  }
  set own [dict size $clocks]
  set tile_chains [package_value TILE_SCAN_CHAINS]
  set expected $own
  if {$design eq "gce_top"} {
    incr expected [expr {[package_value TILES] * $tile_chains}]
  }
  if {[dict size $chains] != $expected} {
    lappend failures "[dict size $chains] chains, expected $expected"
  }
  dict for {chain entry} $chains {
    lassign $entry port length inverted members
    if {$length > $scan_max_length} {
      lappend failures "chain $chain has $length flops, over $scan_max_length"
    }
    if {$length == 0} {
      lappend failures "chain $chain has no flops"
    }
    if {$chain < $own} {
      if {$port ne [dict get $clocks $chain]} {
        lappend failures "chain $chain is clocked by $port, expected [dict get $clocks $chain]"
      }
      continue
    }
    set tile [expr {($chain - $own) / $tile_chains}]
    set inner [expr {($chain - $own) % $tile_chains}]
    if {$members ne [list "tile\[$tile\].u_tile/$inner"] && $members ne [list "tile\\\[$tile\\\].u_tile/$inner"]} {
      lappend failures "chain $chain runs through [join $members {, }], expected chain $inner of tile $tile alone"
    }
    if {$port ne "clk"} {
      lappend failures "chain $chain is clocked by $port, expected clk"
    }
  }
  return $failures
}
