# Layout settings of the engine top in three rows of four, by stage. The
# top's settings hold for every stage, and these replace the arrangement.

source [file join [file dirname [info script]] gce_top.settings.tcl]

# Floorplan
# Four tiles in a row with the channels and ends of two rows of six, three
# rows high, over a strip of 353 rows (95.31 um), the tallest that keeps the
# die within 98,500 um2: 294.624 x 334.26 um, 98,481 um2. The top's cells
# need 350 rows at the present strip's density (plan, section "Release 2.0:
# three rows of four").
set tile_rows 3
set tile_columns 4
unset die_aspect
set strip_height [expr {0.27 * 353}]

# Pins
# The register port stays beside its logic in the strip, and the
# configuration clock, reset and scan take the edge above it
set west_register_span 93.0

# Slices
# An output band for each of the three rows, and an input band four rows
# deeper than the others: the return pins stand 0.144 um apart here, and
# their registers pack into 20 rows where two rows of six need 12. The
# collector's result byte registers stand over their tile's result pins, so
# that the wire from a far tile runs register to register.
set output_band_clearance {0 4 1 26 2 48}
set input_band_depth 24
set result_band 1
