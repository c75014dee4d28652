# Sourced by the flat timing run right after the SDC has sourced the port
# budget procedures: the mean clock arrival that the port budgets count from
# is taken over the top's own registers, as in the top's sign-off, where the
# tiles are macros and their registers are no sinks of the tree. Read flat,
# the tiles' registers would join the mean and move every port budget by the
# tiles' insertion delay. The instances tile_N are the renamed tiles.
#
# The procedures come in two forms: clock_arrival::sinks {clock} gives
# {corner {pin latency}} (in the layout tool), clock_arrival::latencies
# {skip} gives {clock {pin {corner latency}}} (in OpenSTA). Whichever is
# loaded is wrapped; with neither the run stops.
proc ::flat_arrival_tile_pin {pin} {
  string match {tile_[0-9]*/*} [get_full_name $pin]
}

proc ::flat_arrival_wrap {name filter} {
  set inner ${name}_flat_all
  if {[info commands $inner] ne ""} {
    rename $inner {}
  }
  rename $name $inner
  proc $name {args} [string map [list @inner@ $inner @filter@ $filter] {
    set all [@inner@ {*}$args]
    lassign [@filter@ $all] found dropped
    incr ::flat_arrival_dropped $dropped
    return $found
  }]
}

# The tiles' registers left out, over every clock; the run checks that
# there were some, or the tile instances were not found by their names
set ::flat_arrival_dropped 0

# {outer {pin value}} with the tiles' pins left out, and their count
proc ::flat_arrival_by_outer {all} {
  set found {}
  set dropped 0
  dict for {outer pins} $all {
    dict set found $outer {}
    dict for {pin value} $pins {
      if {[::flat_arrival_tile_pin $pin]} {
        incr dropped
      } else {
        dict set found $outer $pin $value
      }
    }
  }
  list $found $dropped
}

if {[info commands ::clock_arrival::sinks] ne ""} {
  ::flat_arrival_wrap ::clock_arrival::sinks ::flat_arrival_by_outer
} elseif {[info commands ::clock_arrival::latencies] ne ""} {
  ::flat_arrival_wrap ::clock_arrival::latencies ::flat_arrival_by_outer
} else {
  error "flat_arrival: the SDC's port budget procedures are not loaded"
}
