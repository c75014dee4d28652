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

# Where the level's settings ask for it, the constraints handed off count
# their port budgets from the register that the extracted wires give
constraints_on_wires
write_sdc [file join $build final.sdc]
set_mode shift
write_sdc [file join $build final_shift.sdc]
set_mode func

# Timing as sign-off reads it
# The constraints above were read before the timer had any wires, so each
# port budget counts from a register picked on a tree without wires. Sign-off
# reads them on extracted wires, and so do the reports below. Setup still
# reads 5 to 10 ps below sign-off's, whose extraction gives 8 to 11% less wire
# capacitance (record "Timing correlation with sign-off").
read_sdc -mode func constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
read_sdc -mode shift constraints/${design}_shift.sdc

report_stage
set channel [open [file join $reports $stage.rpt] a]
foreach mode [get_modes] {
  foreach scene [get_scenes -modes $mode] {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack -group_path_count 1] 0]
      set corner [string map [list [get_name $mode]_ {}] [get_name $scene]]
      set line [format "worst slack %s %s %s %.2f %s" $delay [get_name $mode] $corner \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      puts $line
      puts $channel $line
    }
  }
}
close $channel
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
