# Drivers of the back row's inputs, sourced by the global route stage after
# its repairs
#
# A net into a back-row tile crosses the front tile and the channel between
# the rows, about 85 um with no room for a cell on the way. Its driver is
# held to the plan's strength (the specification, "The back row's buses"):
# a weaker buffer becomes a BUFx4f, a weaker inverter an INVx4, of the same
# threshold voltage, and any other driver gets a BUFx4f behind it. Driver
# and net are then marked dont_touch, so that no later repair weakens the
# driver or puts a cell on the wire.

set weak_buffers {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2 BUFx3 BUFx4}
set weak_inverters {INVxp33 INVxp67 INVx1 INVx2 INVx3}
set strong_buffers {BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set strong_inverters {INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}

proc back_row_loads {} {
  set loads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "gce_tile"
        || ![regexp {tile\\?\[(\d+)\\?\]} [$inst getName] -> tile] || $tile % $::tile_rows == 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"
          && [$mterm getName] ne "clk" && [$iterm getNet] ne "NULL"} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set swapped 0
set buffered 0
set kept 0
foreach load [back_row_loads] {
  set net [$load getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "no driver on [$net getName], which feeds [[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master -> cell flavour]} {
    error "unexpected driver $master of [$net getName]"
  }
  if {$cell in $weak_buffers || $cell in $weak_inverters} {
    set target [expr {$cell in $weak_buffers ? "BUFx4f" : "INVx4"}]
    if {![replace_cell [sta::db_inst_to_sta $inst] ${target}_ASAP7_75t_$flavour]} {
      error "could not make [$inst getName] a $target"
    }
    incr swapped
  } elseif {$cell in $strong_buffers || $cell in $strong_inverters} {
    incr kept
  } else {
    set pin [sta::db_to_sta_pin $load]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pin \
      -buffer_name back_driver -net_name back_bus]]
    set net [$load getNet]
    incr buffered
  }
  set_dont_touch [sta::db_inst_to_sta $inst]
  set_dont_touch [sta::db_net_to_sta $net]
}
puts "back-row drivers: $swapped made stronger, $buffered buffered, $kept kept"
