# Long wires of three rows of four on a small scratch design: a band
# register and its driver to a tile pin of each row, a tile output back to
# the strip, and a clock branch to each row's tile clock pin. The wires are
# written as RC ladders with the kit's layer values, and timed at SS and FF.
source flow/kit.tcl
source flow/gce_top.settings.tcl
set scratch [expr {[info exists ::env(SCRATCH)] ? $::env(SCRATCH) : "/tmp/outline_wires"}]
file mkdir $scratch

# Geometry: the strip's height from the area figure, rows on a pitch of a
# tile and a channel, each output band's middle under the strip's edge
set strip [expr {[info exists ::env(STRIP)] ? $::env(STRIP) : 94.50}]
set tile_height 72.63
lassign $tile_channel channel_x channel_y
set row_pitch [expr {$tile_height + $channel_y}]
set row_height 0.27
set clearances {4 26 48}
set band_offsets [lmap clearance $clearances {expr {($clearance + $band_depth / 2.0) * $row_height}}]
puts [format "strip %.2f um, row pitch %.2f um, band middles %s um under the strip's edge" $strip $row_pitch \
  [join [lmap offset $band_offsets {format %.2f $offset}] {, }]]

# Layer values of the kit's estimates (kohm and fF a um), and the via
# stacks in ohms: a cell pin up to M7, and M7 down to a tile pin on M5
set channel [open [file join $kit_dir setRC.tcl]]
set layer_rc {}
set via_ohms {}
foreach line [split [read $channel] \n] {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    dict set layer_rc $layer [list [expr {double($resistance)}] [expr {double($capacitance)}]]
  } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> via resistance]} {
    dict set via_ohms $via [expr {1000.0 * $resistance}]
  }
}
close $channel
set stack_up [tcl::mathop::+ {*}[lmap via {V1 V2 V3 V4 V5 V6} {dict get $via_ohms $via}]]
set stack_down [expr {[dict get $via_ohms V6] + [dict get $via_ohms V5]}]
puts [format "M7 %.1f ohm and %.3f fF a um, stacks %.1f and %.1f ohm" [expr {1000 * [lindex [dict get $layer_rc M7] 0]}] \
  [lindex [dict get $layer_rc M7] 1] $stack_up $stack_down]

# A wire as a list of pieces {layer length} or {via ohms}
proc vertical_wire {length} {
  list {M2 1.0} [list via $::stack_up] [list M7 $length] [list via $::stack_down] {M6 2.0} {M5 0.4}
}

# SPEF of one net: driver, pieces cut into sections of at most 5 um, load
set spef_nets {}
proc spef_net {name driver load pieces} {
  global layer_rc
  set nodes [list $driver]
  set resistors {}
  set capacitors {}
  set node 0
  foreach piece $pieces {
    lassign $piece layer value
    if {$layer eq "via"} {
      lappend resistors [list [lindex $nodes end] $name:[incr node] $value]
      lappend nodes $name:$node
      continue
    }
    lassign [dict get $layer_rc $layer] resistance capacitance
    set sections [expr {max(1, int(ceil($value / 5.0)))}]
    set section [expr {$value / $sections}]
    for {set index 0} {$index < $sections} {incr index} {
      set from [lindex $nodes end]
      set to $name:[incr node]
      lappend resistors [list $from $to [expr {1000.0 * $resistance * $section}]]
      lappend capacitors [list $from [expr {$capacitance * $section / 2}]] [list $to [expr {$capacitance * $section / 2}]]
      lappend nodes $to
    }
  }
  lset resistors end 1 $load
  set capacitors [lmap cap $capacitors {
    lassign $cap at value
    list [expr {$at eq [lindex $nodes end] ? $load : $at}] $value
  }]
  set text "*D_NET $name [format %.4f [tcl::mathop::+ 0 {*}[lmap cap $capacitors {lindex $cap 1}]]]\n*CONN\n"
  foreach {pin direction} [list $driver O $load I] {
    append text [expr {[string first : $pin] < 0 ? "*P $pin $direction\n" : "*I $pin $direction\n"}]
  }
  append text "*CAP\n"
  set index 0
  foreach cap $capacitors {
    append text "[incr index] [lindex $cap 0] [format %.5f [lindex $cap 1]]\n"
  }
  append text "*RES\n"
  set index 0
  foreach resistor $resistors {
    append text "[incr index] [lindex $resistor 0] [lindex $resistor 1] [format %.3f [lindex $resistor 2]]\n"
  }
  append text "*END\n\n"
  lappend ::spef_nets $text
}

# Netlist and wires
set cells {}
set nets {}
set ports {clk}
proc cell {master name pins} {
  lappend ::cells "  $master $name ([join [lmap {pin net} $pins {format ".%s(%s)" $pin $net}] {, }]);"
  foreach {pin net} $pins {
    dict set ::nets $net 1
  }
}
set input_ports {}
set output_ports {}
proc port {name direction} {
  lappend ::ports $name
  lappend ::${direction}_ports $name
  dict set ::nets $name 1
}

set tile_pins {}
set tile_buses {op_data 64 res_data 8}
port se input
port si input

# Band register, driver and wire to operand bit k of each row's tile
proc input_case {name row driver pin pieces_list} {
  port ${name}_d input
  cell SDFHx1_ASAP7_75t_L ${name}_register [list CLK clk D ${name}_d SE se SI si QN ${name}_q]
  set from ${name}_q
  set index 0
  foreach pieces $pieces_list {
    cell $driver ${name}_driver$index [list A $from Y ${name}_wire$index]
    set load [expr {$index == [llength $pieces_list] - 1 ? "tile$row:$pin" : "${name}_driver[expr {$index + 1}]:A"}]
    spef_net ${name}_wire$index ${name}_driver$index:Y $load $pieces
    set from ${name}_wire$index
    incr index
  }
  cell_pin tile$row $pin $from
}
proc cell_pin {inst pin net} {
  dict set ::tile_pins $inst $pin $net
  dict set ::nets $net 1
}

set lengths {}
for {set row 0} {$row < 3} {incr row} {
  dict set lengths $row [expr {[lindex $band_offsets $row] + $row * $row_pitch}]
}
puts [format "band register to pin: %s um" [join [lmap row {0 1 2} {format "row %d %.1f" [expr {$row + 1}] [dict get $lengths $row]}] {, }]]

set channel_middle [expr {$tile_height + $channel_y / 2.0}]
set first_leg [expr {[lindex $band_offsets 2] + $channel_middle}]
set second_leg [expr {[dict get $lengths 2] - $first_leg}]
input_case in3_bufx4f 2 BUFx4f_ASAP7_75t_L {op_data[0]} [list [vertical_wire [dict get $lengths 2]]]
input_case in3_bufx8 2 BUFx8_ASAP7_75t_L {op_data[1]} [list [vertical_wire [dict get $lengths 2]]]
input_case in3_bufx12f 2 BUFx12f_ASAP7_75t_L {op_data[2]} [list [vertical_wire [dict get $lengths 2]]]
input_case in3_repeater 2 BUFx4f_ASAP7_75t_L {op_data[3]} [list [vertical_wire $first_leg] [vertical_wire $second_leg]]
input_case in2_bufx4f 1 BUFx4f_ASAP7_75t_L {op_data[0]} [list [vertical_wire [dict get $lengths 1]]]
input_case in1_bufx4f 0 BUFx4f_ASAP7_75t_L {op_data[0]} [list [vertical_wire [dict get $lengths 0]]]
input_case in1_short 0 BUFx4f_ASAP7_75t_L {op_data[1]} [list {{M2 1.0}}]

# Tile result bit back to a register in the strip, straight from the tile's
# port buffer or through a repeater in the channel under the tile
proc output_case {name row pin pieces_list} {
  set from ${name}_pin
  cell_pin tile$row $pin $from
  set driver tile$row:$pin
  set index 0
  foreach pieces $pieces_list {
    set last [expr {$index == [llength $pieces_list] - 1}]
    set load [expr {$last ? "${name}_register:D" : "${name}_repeater$index:A"}]
    set net [expr {$index == 0 ? $from : "${name}_wire$index"}]
    spef_net $net $driver $load $pieces
    if {!$last} {
      cell BUFx4f_ASAP7_75t_L ${name}_repeater$index [list A $net Y ${name}_wire[expr {$index + 1}]]
      set driver ${name}_repeater$index:Y
    }
    set from $net
    incr index
  }
  cell SDFHx1_ASAP7_75t_L ${name}_register [list CLK clk D $from SE se SI si QN ${name}_q]
  port ${name}_q output
}
proc reverse {pieces} {
  lreverse $pieces
}
output_case out3_direct 2 {res_data[0]} [list [reverse [vertical_wire [dict get $lengths 2]]]]
set pin_to_channel [list {M5 1.0} {M6 2.0} [list via $stack_down] {M2 1.0}]
output_case out3_repeater 2 {res_data[1]} [list $pin_to_channel [reverse [vertical_wire [dict get $lengths 2]]]]
output_case out2_repeater 1 {res_data[0]} [list $pin_to_channel [reverse [vertical_wire [dict get $lengths 1]]]]

# Clock branches: a root buffer at the pin, a buffer every 100 um of the
# route, and a leaf buffer beside the tile's clock pin; timed as data paths
proc clock_case {name length} {
  port ${name}_root input
  port ${name}_pin output
  set from ${name}_root
  set stages [expr {max(1, int(ceil($length / 100.0)))}]
  set section [expr {$length / $stages}]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    if {$stage < $stages} {
      set net ${name}_net$stage
      set load ${name}_buffer[expr {$stage + 1}]:A
      set pieces [list {M2 1.0} [list via $::stack_up] [list M7 $section] [list via $::stack_up] {M2 1.0}]
      cell BUFx12_ASAP7_75t_SL ${name}_buffer$stage [list A $from Y $net]
    } else {
      set net ${name}_pin
      set load ${name}_pin
      set pieces [list {M2 1.0} [list via $::stack_up] {M7 2.0} [list via $::stack_down] {M5 0.4}]
      cell BUFx4f_ASAP7_75t_SL ${name}_buffer$stage [list A $from Y $net]
    }
    spef_net $net ${name}_buffer$stage:Y $load $pieces
    set from $net
  }
}

# Routes from the clock pin at the middle of the south edge to the clock pin
# of a column 0 tile (29.436 um into the tile), Manhattan
set clock_pin_x 29.436
proc route {die_width strip row} {
  set pin_x [expr {6.912 + $::clock_pin_x}]
  expr {abs($die_width / 2.0 - $pin_x) + $strip + $row * $::row_pitch}
}
set width_2x6 439.776
set width_3x4 294.624
foreach {name length} [list \
    today_front [route $width_2x6 63.45 0] today_back [route $width_2x6 63.45 1] \
    row1 [route $width_3x4 $strip 0] row2 [route $width_3x4 $strip 1] row3 [route $width_3x4 $strip 2]] {
  dict set clock_routes $name $length
  clock_case clock_$name $length
}
puts "clock routes: [join [lmap {name length} $clock_routes {format "%s %.1f um" $name $length}] {, }]"

# Files
set channel [open [file join $scratch outline_wires.v] w]
puts $channel "module outline_wires ([join $ports {, }]);"
puts $channel "  input clk;"
foreach port $input_ports {
  puts $channel "  input $port;"
}
foreach port $output_ports {
  puts $channel "  output $port;"
}
foreach net [dict keys $nets] {
  if {$net ni $ports} {
    puts $channel "  wire $net;"
  }
}
dict for {inst pins} $tile_pins {
  set connections [list ".clk(clk)"]
  dict for {bus width} $tile_buses {
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
      if {[dict exists $pins "$bus\[$bit\]"]} {
        lappend bits [dict get $pins "$bus\[$bit\]"]
      } else {
        lappend bits ${inst}_${bus}_$bit
        puts $channel "  wire ${inst}_${bus}_$bit;"
      }
    }
    lappend connections ".$bus\({[join $bits {, }]})"
  }
  lappend cells "  gce_tile $inst ([join $connections {, }]);"
}
puts $channel [join $cells \n]
puts $channel "endmodule"
close $channel
set channel [open [file join $scratch outline_wires.spef] w]
puts $channel "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"outline_wires\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\""
puts $channel "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
puts $channel [join $spef_nets ""]
close $channel

# Timing at SS (setup, slew) and FF (hold)
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [kit_libs $corner] build/gce_tile/views/gce_tile_$corner.lib] {
    read_liberty -corner $corner $lib
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs build/gce_tile/views/gce_tile.lef] {
  read_lef $lef
}
read_verilog [file join $scratch outline_wires.v]
link_design outline_wires
read_spef [file join $scratch outline_wires.spef]

# Ideal clock at the mean arrival. The top's part of a tile port path does
# not depend on the tile's clocking, and with an ideal clock the timer adds
# the tile's own tree (its view's clock tree path) to the tile's checks, so
# only the top's side is read here.
create_clock -name clk -period 666 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_case_analysis 0 [get_ports se]
set_input_delay 0 -clock clk [get_ports -regexp {.*_d$}]
set_input_transition 30 [get_ports -regexp {.*_root$}]
set_input_delay 0 -clock clk [get_ports -regexp {.*_root$}]
set_output_delay 0 -clock clk [get_ports -regexp {.*_pin$}]
set_load 6.31 [get_ports -regexp {.*_pin$}]

proc worst {delay corner args} {
  lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args] 0
}
proc arrival_at {path name} {
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $name} {
      return [get_property $point arrival]
    }
  }
  error "no point $name"
}
proc slew {pin} {
  expr {max([get_property [get_pins $pin] slew_max_rise], [get_property [get_pins $pin] slew_max_fall])}
}

puts "\ninputs at SS: the band register's clock to output, its driver and the wire, to the tile pin"
foreach {name row pin} {in3_bufx4f 2 op_data[0] in3_bufx8 2 op_data[1] in3_bufx12f 2 op_data[2]
    in3_repeater 2 op_data[3] in2_bufx4f 1 op_data[0] in1_bufx4f 0 op_data[0]} {
  set path [worst max SS -to [get_pins tile$row/$pin]]
  set at_q [arrival_at $path ${name}_register/QN]
  set at_pin [arrival_at $path tile$row/$pin]
  puts [format "  %-14s register %5.1f ps, driver and wire %5.1f ps, top's part %5.1f ps, slew at the pin %5.1f ps" \
    $name $at_q [expr {$at_pin - $at_q}] $at_pin [slew tile$row/$pin]]
}

puts "\noutputs at SS: the tile pin to a register in the strip (the clock to output holds the tile's own tree)"
foreach {name row pin} {out3_direct 2 res_data[0] out3_repeater 2 res_data[1] out2_repeater 1 res_data[0]} {
  set path [worst max SS -from [get_pins tile$row/$pin]]
  set slack [get_property $path slack]
  set at_pin [arrival_at $path tile$row/$pin]
  set at_d [arrival_at $path ${name}_register/D]
  set setup [expr {645.0 - ($at_d + $slack)}]
  puts [format "  %-14s tile's clock to output %5.1f ps, wire %5.1f ps, with the register's setup %5.1f ps, slew at the register %5.1f ps" \
    $name $at_pin [expr {$at_d - $at_pin}] [expr {$at_d - $at_pin + $setup}] [slew ${name}_register/D]]
}

puts "\nshortest legs into the first row at FF, from the mean arrival"
foreach {name pin} {in1_bufx4f op_data[0] in1_short op_data[1]} {
  set path [worst min FF -to [get_pins tile0/$pin]]
  puts [format "  %-14s %5.1f ps at the pin" $name [arrival_at $path tile0/$pin]]
}

puts "\nclock branches (no derate): root at the clock pin to the tile's clock pin"
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach name [dict keys $clock_routes] {
  set arrivals {}
  foreach corner {SS FF} {
    set path [worst max $corner -to [get_ports clock_${name}_pin]]
    lappend arrivals [arrival_at $path clock_${name}_pin]
  }
  puts [format "  %-12s %5.1f um, %d buffers: %5.1f ps at SS, %5.1f ps at FF" $name \
    [dict get $clock_routes $name] [expr {int(ceil([dict get $clock_routes $name] / 100.0)) + 1}] {*}$arrivals]
}
