# Layout settings of the engine top level, by stage

set design gce_top

# Floorplan
# Tiles stand in rows and columns, column c holding tiles c * rows to
# c * rows + rows - 1 from the south, with the strip of the top's own logic
# under the first row. The outline follows the routed tile, whose size the
# floorplan reads from its abstract (top_outline below). Here six tiles
# stand in a row with channels of 23 x 0.432 = 9.936 um between them, 16
# sites (6.912 um) at the west end and 17 (7.344 um) at the east end; the
# back row stands 37 rows (9.99 um) above the front row and 4 rows (1.08 um,
# the core margin) under the north edge. The die is 2:1 with its height
# rounded down to whole rows, and the strip takes the rest.
set tile_rows 2
set tile_columns 6
set tile_channel {9.936 9.99}
set tile_ends {6.912 7.344 1.08}
set die_aspect 2.0
set core_margin {1.08 1.08 1.08 1.08}
set tap_distance 25
set macro_halo 0.54

# Die size, tile origin and tile pitch from the tile's size in the loaded
# views, on the kit's grid of 0.432 um across and 0.27 um rows. A level
# without die_aspect gives the strip's height (strip_height) instead.
proc top_outline {} {
  global tile_rows tile_columns tile_channel tile_ends die_size tile_origin tile_pitch
  set master [[ord::get_db] findMaster gce_tile]
  if {$master eq "NULL"} {
    error "no gce_tile view is loaded"
  }
  set tile_width [ord::dbu_to_microns [$master getWidth]]
  set tile_height [ord::dbu_to_microns [$master getHeight]]
  lassign $tile_channel channel_x channel_y
  lassign $tile_ends west east north
  set width [expr {$west + $tile_columns * $tile_width + ($tile_columns - 1) * $channel_x + $east}]
  set tiles_height [expr {$tile_rows * $tile_height + ($tile_rows - 1) * $channel_y}]
  if {[info exists ::die_aspect]} {
    set height [expr {0.27 * floor($width / $::die_aspect / 0.27 + 1e-6)}]
  } else {
    set height [expr {$::strip_height + $tiles_height + $north}]
  }
  set front [expr {$height - $north - $tiles_height}]
  foreach value [list $width $west $channel_x] {
    if {abs($value / 0.432 - round($value / 0.432)) > 1e-6} {
      error "$value um is off the 0.432 um grid"
    }
  }
  foreach value [list $height $front $channel_y] {
    if {abs($value / 0.27 - round($value / 0.27)) > 1e-6} {
      error "$value um is off the 0.27 um rows"
    }
  }
  set die_size [list [format %.3f $width] [format %.3f $height]]
  set tile_origin [list $west [format %.3f $front]]
  set tile_pitch [list [format %.3f [expr {$tile_width + $channel_x}]] [format %.3f [expr {$tile_height + $channel_y}]]]
  puts "outline $die_size um, $tile_rows rows of $tile_columns tiles from $tile_origin on a pitch of $tile_pitch um"
}

# Pins
set pin_layer M5
set pin_track_offset 0.012
set pin_track_pitch 0.048
set pin_size {0.024 0.4}
set west_pin_layer M4
set west_track_offset 0.012
set west_track_pitch 0.048
set west_pin_size {0.4 0.024}

# Power grid
# The strip's M5 straps stand as close as the tile's, and the M8 and M9
# mesh is of the widest straps that the rules allow (2 um), two pairs in
# each 25 um. With the bumps as sources, a first grid of M5 every 10.8 um
# and 1.6 um mesh straps every 25 um dropped 8% at SS on the top's own
# current; this one drops 1%.
set rail_strap_width 0.12
set rail_strap_spacing 0.072
set rail_strap_pitch 2.7
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch 12.5
set stack_cuts 8

# Scan swap: the synchronizer stages stay plain flops
set scan_exclude {
  u_core_reset.*
  u_cfg_reset.*
  u_reg_port_cfg.u_ack_sync.*
  u_reg_port_core.u_req_sync.*
}

# Slices: input registers in rows north of their pins, output registers in a
# band for each row of tiles, at the top of the strip. Each output band ends
# the given number of rows under the strip's north edge (the first row's
# south edge).
set input_band_row 4
set output_band_clearance {0 4 1 26}
set band_depth 20


# Spare cells: clusters of two flops, 23 gates and a tie cell, all LVT, so
# that every register has one within 35 um (plan, "Release 1.4: spare
# cells")
set spare_prefix spare_
set spare_cluster {
  SDFHx1_ASAP7_75t_L 2 NAND2xp5_ASAP7_75t_L 3 NOR2xp67_ASAP7_75t_L 3 INVx1_ASAP7_75t_L 3
  NAND3xp33_ASAP7_75t_L 1 NOR3xp33_ASAP7_75t_L 1 AOI21xp5_ASAP7_75t_L 2 OAI21xp5_ASAP7_75t_L 2
  AOI22xp5_ASAP7_75t_L 1 OAI22xp5_ASAP7_75t_L 1 XOR2xp5_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1
  BUFx4f_ASAP7_75t_L 4
}
set spare_reach 35
set spare_control_units {u_ctrl_regs u_reg_port_core u_reg_port_cfg u_sequencer u_core_reset u_cfg_reset}
set spare_control_reach 20
set spare_grid 4
set spare_reach_margin 0

# Global placement
set place_density 0.60
set place_seed 1

# Scan stitch
# Within each chain the flops of one clock gate follow each other. Stitched
# by location alone, a chain hopped between the branches of different gates
# (the weight FIFO entries of one bit, the column bus copies), whose clock
# paths part near the root: at FF the derate on the unshared part and the
# skew took 4,900 of 7,353 hold buffers at the tree (runs top-r4 and
# top-r6, record of release 1.3).
set scan_by_gate 1
set scan_domains {{cfg_clk TOP_CFG_CHAINS 0} {clk TOP_CORE_CHAINS TOP_CFG_CHAINS}}
set scan_max_length 1500
set scan_columns 4
set scan_out_buffer BUFx2_ASAP7_75t_L

# Repair
# The constraints are read again on the wires of the tree, the global
# routes and the extraction before each repair. Read before the wires, a
# port budget counted from another register, which moved a port path by up
# to 8 ps in the ECO round of release 1.4.1.
set constraints_on_wires 1
set port_buffer BUFx2_ASAP7_75t_L
set hold_port_buffers 1
set repair_slew_margin 10
set repair_cap_margin 10
set repair_setup_margin 0
set repair_hold_margin 3
# The hold buffers are kept for hold repair: as slew and length repeaters
# they strung chains of HB1xp67 with slews of 150 to 180 ps on the way from
# a front tile's res_valid to the collector (-155.6 ps at the tree, run top-13).
# The DC clock gates are left out of sizing (see Clock tree).
set repair_dont_use {HB* ICGx*DC_*}
# The ECO round mends misses with a smaller hold aim than the flow's: at
# 10 ps it put 2,062 hold buffers on 35 endpoints between +6.3 and +10 ps
# after detailed routing, and their wires cost 28 ps of setup (run top-8)
set eco_hold_margin 3
set eco_setup_margin 10

# Clock tree
# A tree with its wires estimated on M5, where its upper levels run. Skew
# stays within the port skew allowed at sign-off (30 ps), and the slew aim at
# the slow corner keeps the typical corner under its 60 ps. The root is a
# BUFx12; the tree takes BUFx4f and BUFx6f as well, since most branches now
# sit behind a clock gate and drive a few dozen registers, where a BUFx12
# only costs area and clock power. The gates keep their plain ICG cells: the
# DC ones that sizing picked are 2.3 times the area (record of the release
# 1.2 power recovery).
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_max_skew 25
set clock_max_slew 60

# Routing
set route_layers M2-M7
set clock_route_layers M4-M7
set route_adjustments {M2-M7 0.25}

# Supply drop estimate: fed at the bumps
set supply_sources BUMPS
set supply_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Fill and the netlist handed off, which leaves out cells without logic
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set netlist_skip_cells [concat TAPCELL_ASAP7_75t_L $fill_cells]
