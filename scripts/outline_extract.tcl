# Parasitics of the routed top as sign-off extracts them: the kit's rules
# with the cut resistances of the kit's estimates, in a session without timing
# corners (with them defined, the clock nets came out at a tenth of their
# capacitance)
source scripts/outline_open.tcl
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
write_spef $::env(SPEF)
