# Register stages from the activation return pins to the MAC operand
# registers of every tile, counted in the netlists of both levels
#
# LEVEL=gce_tile writes, for each operand register bit, the fewest registers
# from each op_data pin that reaches it (TABLE). LEVEL=gce_top counts the
# registers from act_ret_data to each tile's op_data pins, adds the tile's
# table and fails if any operand register is more than the limit away or
# not reached at all. Paths go through data pins alone: a flop's D, never
# its scan input, enable or clock, and no clock gate.
set limit 5
set level $::env(LEVEL)
read_db $::env(DB)
set block [ord::get_db_block]

proc flop_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    return flop
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[[$inst getMaster] isBlock]} {
    return block
  }
  return logic
}

# Fewest registers from the sources (nets at depth 0) to every net, up to
# a cap, taken depth by depth. Returns a dict: net id -> depth; input pins
# of hardened blocks go into the array named by pins_var as
# "instance/pin" -> depth.
proc stages_from {nets cap pins_var} {
  upvar $pins_var pins
  set best {}
  set layer {}
  foreach net $nets {
    dict set best [$net getId] 0
    lappend layer $net
  }
  for {set depth 0} {$depth <= $cap && [llength $layer]} {incr depth} {
    set following {}
    for {set i 0} {$i < [llength $layer]} {incr i} {
      set net [lindex $layer $i]
      if {[dict get $best [$net getId]] < $depth} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        switch [flop_kind $inst] {
          block {
            set key "[$inst getName]/$pin"
            if {![info exists pins($key)] || $pins($key) > $depth} {
              set pins($key) $depth
            }
            continue
          }
          flop {
            if {$pin ne "D"} {
              continue
            }
            set step [expr {$depth + 1}]
          }
          logic {
            set step $depth
          }
          default {
            continue
          }
        }
        foreach out [$inst getITerms] {
          if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} {
            continue
          }
          set id [[$out getNet] getId]
          if {[dict exists $best $id] && [dict get $best $id] <= $step} {
            continue
          }
          dict set best $id $step
          if {$step == $depth} {
            lappend layer [$out getNet]
          } else {
            lappend following [$out getNet]
          }
        }
      }
    }
    set layer $following
  }
  return $best
}

proc operand_register {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.g_channel\[(\d+)\]\.operand_q\[(\d+)\]} $name -> lane channel bit]} {
    return "$lane.$channel.$bit"
  }
  return ""
}

if {$level eq "gce_tile"} {
  # Operand registers: the D net of each is reached when its QN net is
  set registers {}
  foreach inst [$block getInsts] {
    set register [operand_register [$inst getName]]
    if {$register ne "" && [flop_kind $inst] eq "flop"} {
      dict set registers $register [[$inst findITerm QN] getNet]
    }
  }
  if {![dict size $registers]} {
    puts "LATENCY FAIL: no operand registers in $::env(DB)"
    exit 1
  }

  set table [open $::env(TABLE) w]
  set reached {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^op_data\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    array unset pins
    set best [stages_from [list [$bterm getNet]] $limit pins]
    dict for {register net} $registers {
      if {$net ne "NULL" && [dict exists $best [$net getId]]} {
        puts $table "$bit $register [dict get $best [$net getId]]"
        dict set reached $register 1
      }
    }
  }

  # Registers that no pin reaches stand in the table too, so the top
  # reports them
  dict for {register net} $registers {
    if {![dict exists $reached $register]} {
      puts $table "- $register -"
    }
  }
  close $table
  puts "tile: [dict size $registers] operand register bits"
  exit 0
}

# Top: stages to each tile pin, then the tile's own
set tile_stages {}
set channel [open $::env(TABLE)]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 3} {
    lassign $line bit register depth
    dict lappend tile_stages $register [list $bit $depth]
  }
}
close $channel
if {![dict size $tile_stages]} {
  puts "LATENCY FAIL: the tile's table $::env(TABLE) is empty"
  exit 1
}

set sources {}
foreach bterm [$block getBTerms] {
  if {[string match act_ret_data* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend sources [$bterm getNet]
  }
}
array unset pins
stages_from $sources $limit pins

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gce_tile"} {
    lappend tiles [$inst getName]
  }
}
if {[llength $tiles] != 12} {
  puts "LATENCY FAIL: [llength $tiles] tiles, expected 12"
  exit 1
}

set worst 0
set counts {}
set failures {}
foreach tile [lsort -dictionary $tiles] {
  dict for {register entries} $tile_stages {
    set total ""
    foreach entry $entries {
      lassign $entry bit inner
      if {$bit eq "-"} {
        continue
      }
      set key "$tile/op_data\[$bit\]"
      if {[info exists pins($key)]} {
        set sum [expr {$pins($key) + $inner}]
        if {$total eq "" || $sum < $total} {
          set total $sum
        }
      }
    }
    if {$total eq "" || $total > $limit} {
      lappend failures "[string map {\\ {}} $tile] operand $register: [expr {$total eq "" ? "not reached within $limit" : "$total stages"}]"
      continue
    }
    dict incr counts $total
    set worst [expr {max($worst, $total)}]
  }
}

dict for {stages count} $counts {
  puts "$count operand register bits $stages stages from act_ret_data"
}
foreach failure [lrange $failures 0 19] {
  puts "  $failure"
}
if {[llength $failures]} {
  puts "LATENCY FAIL: [llength $failures] operand register bits over $limit stages or not reached"
  exit 1
}
puts "LATENCY PASS: at most $worst register stages from act_ret_data to the operand registers of 12 tiles (limit $limit)"
