# Layout settings of the engine top level, by stage

# Floorplan
# 1054 x 0.432 um by 843 rows, 2:1. Tiles sit on a 75.168 um pitch (tile
# 65.232 um and a channel of 9.936 um, 23 x 0.432 um) from x = 6.912 um, the
# front row at y = 63.72 um (236 rows of strip) and the back row 86.4 um
# above it (tile 76.41 um and a channel of 9.99 um, 37 rows).
set die_size {455.328 227.61}
set core_margin {1.08 1.08 1.08 1.08}
set tap_distance 25
set macro_halo 0.54
set tile_origin {6.912 63.72}
set tile_pitch {75.168 86.4}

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
# band for the front row and one for the back, at the top of the strip
set input_band_row 4
set output_band_rows {front 208 back 186}
set band_depth 20

# Global placement
set place_density 0.60
set place_seed 1

# Scan stitch
set scan_domains {{cfg_clk TOP_CFG_CHAINS 0} {clk TOP_CORE_CHAINS TOP_CFG_CHAINS}}
set scan_max_length 1500
set scan_columns 4
set scan_out_buffer BUFx2_ASAP7_75t_L

# Repair
set port_buffer BUFx2_ASAP7_75t_L
set repair_slew_margin 10
set repair_cap_margin 10
set repair_setup_margin 0
set repair_hold_margin 10
# The ECO round mends misses with a smaller hold aim than the flow's: at
# 10 ps it put 2,062 hold buffers on 35 endpoints between +6.3 and +10 ps
# after detailed routing, and their wires cost 28 ps of setup (run top-8)
set eco_hold_margin 3
set eco_setup_margin 10

# Clock tree
# A BUFx12 tree with its wires estimated on M5, where its upper levels run.
# Skew stays within the port skew allowed at sign-off (30 ps), and the slew
# aim at the slow corner keeps the typical corner under its 60 ps.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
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
