# Final database, DEF, netlist, parasitics and constraints of a level
source flow/common.tcl
open_stage {SS FF}

write_db [file join $build final.odb]
write_def [file join $build final.def]
write_verilog -remove_cells $netlist_skip_cells [file join $build final.v]

# Extraction drops the router's patches, so it comes after the DEF
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
write_spef [file join $build final.spef]
read_spef [file join $build final.spef]
write_sdc [file join $build final.sdc]
set_mode shift
write_sdc [file join $build final_shift.sdc]
set_mode func

report_stage
report_clock_skew
report_clock_skew -hold
report_failing_paths -format tsv -max_count 200 -file [file join $reports final.failing.tsv]

# Static drop of each supply by the flow's own analysis. The platform gives
# the top's mesh layers no resistance, so they take the extraction rules'.
foreach {layer resistance} $supply_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner SS -source_type $supply_sources
}
