# Rails under the strip's rows joined by M5 straps, an M8 and M9 mesh over
# everything, and stacked vias from M8 straight down to the tiles' M5 straps,
# which leaves M6 and M7 over the tiles to the back row's buses. The default
# via arrays of the stacks and of M8 to M9 break the cut spacing (45 nm on V6
# and V7, 57 nm on V8), so their cut pitches are set. A stack under a 2 um
# M8 strap is held to 8 cuts: with one cut at each 78 nm of the strap (25)
# its M6 pad stood 1.93 um tall against M6's 640 nm limit on vertical width
# (M6.W.2, 1,337 markers), and its 26th V7 cut passed the end of the M7 pad
# (V7.M7.EN.1, 362). Eight cuts give a 600 nm pad.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $rail_strap_width -spacing $rail_strap_spacing \
  -pitch $rail_strap_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset 5.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_cuts
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells gce_tile -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_cuts
