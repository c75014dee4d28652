# Layout settings of the group tile, by stage

set design gce_tile

# Floorplan
# 145 x 0.432 um (sites and M5 tracks alike) by 269 rows. The core keeps two
# rows free at the south and north edges and eight sites at the sides, which
# leaves 61.776 x 71.55 um (4,420 um2). Release 1.0 sized the tile at 273
# rows from its routed cells, clock tree and hold buffers included (runs
# tile-12 to tile-14, 69.8% to 70.3%). With its chains stitched gate by gate,
# release 1.3's tile has 1,156 fewer hold buffers and held 3,051 um2 of cells
# and taps on the old core, 68.0% (run tile-r6); seven rows less brought it
# back to 70% (run tile-r11: 70.18%). Release 1.4's spare cells (210 cells)
# and the hold buffers that its held scan enable repeaters call for took
# that core's successor of 267 rows to 70.73% (run tile-s6), out of the
# band, and two rows more bring it back to the middle.
set die_size {62.64 72.63}
set core_margin {0.54 0.54 0.432 0.432}
set tap_distance 25
set macro_halo 0

# Pins
set pin_layer M5
set pin_track_offset 0.012
set pin_track_pitch 0.048
set pin_track_step 2
set pin_size {0.024 0.4}

# Power grid
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.592
set strap_offset 1.0

# Scan swap: no synchronizer in the tile
set scan_exclude {}

# Slices: register bands from the pins northward, each with its registers
# per slice, columns, row step and first row. The core has 265 rows; the
# drain band ends on row 259. Of the seven rows taken off the tile in release
# 1.3, the gap between the product and sum bands gives seven (eleven rows
# before, four now) and the one between the sum and accumulator bands one
# (three before, two now); the north edge keeps one more free row.
set slice_bands {
  {operand 8 4 1 1}
  {product 104 4 2 6}
  {sum 18 4 1 61}
  {accumulator 192 4 2 68}
  {drain 192 4 2 165}
}

# Spare cells: clusters of a flop, twelve gates and a tie cell, all LVT, so
# that every register has one within 20 um (plan, "Release 1.4: spare
# cells")
set spare_prefix spare_
set spare_cluster {
  SDFHx1_ASAP7_75t_L 1 NAND2xp5_ASAP7_75t_L 2 NOR2xp33_ASAP7_75t_L 2 INVx1_ASAP7_75t_L 2
  AOI21xp5_ASAP7_75t_L 1 OAI21xp5_ASAP7_75t_L 1 AOI22xp5_ASAP7_75t_L 1 XOR2xp5_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1 BUFx4f_ASAP7_75t_L 1
}
set spare_reach 20
set spare_grid 2
set spare_reach_margin 0

# Global placement
set place_density 0.72
set place_seed 1

# Scan stitch
# The flops of each clock gate follow each other in a chain (see the top's
# settings): 1,555 hold buffers with chains by location alone at 666 ps
# (run tile-r0), 357 with them (run tile-r6)
set scan_by_gate 1
set scan_domains {{clk TILE_SCAN_CHAINS 0}}
set scan_max_length 1500
set scan_columns 8
set scan_out_buffer BUFx2_ASAP7_75t_L

# Repair
# The tile stays as release 1.4 laid it out, so its repairs read the
# constraints before the wires (constraints_on_wires is not set). Its port
# paths are signed off on extracted wires all the same.
set port_buffer BUFx2_ASAP7_75t_L
set repair_slew_margin 10
set repair_cap_margin 10
set repair_setup_margin 0
set repair_hold_margin 10
# The DC clock gates are left out of sizing (see Clock tree)
set repair_dont_use {ICGx*DC_*}
set hold_scan_enable 1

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
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 25
set clock_max_slew 60

# Routing
set route_layers M2-M5
set clock_route_layers M4-M5
set route_adjustments {M2-M5 0.25}

# Supply drop estimate: fed at the supply pins
set supply_sources STRAPS
set supply_layer_resistance {}

# Fill and the netlist handed off, which leaves out cells without logic
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set netlist_skip_cells [concat TAPCELL_ASAP7_75t_L $fill_cells]
