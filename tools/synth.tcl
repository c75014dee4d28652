# Flat synthesis of one level at the slow corner: synth.tcl LEVEL NETLIST REPORTS
lassign $argv level netlist reports
source flow/kit.tcl
set_thread_count $::env(THREADS)

foreach lib [kit_libs SS] {
  read_liberty $lib
}
if {[info exists ::env(MACRO_LIBS)]} {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}
read_lef $tech_lef
read_lef {*}$cell_lefs

# Scan flops come in by the swap after the floorplan
set_dont_use [concat $kit_no_scan_twin $kit_scan_flops]
set_tie_cells -low $tie_low -high $tie_high

# Registers as written: equal copies (the crossbar's column buses) stay
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
if {[info exists ::env(MACROS)]} {
  foreach macro $::env(MACROS) {
    lappend blackboxes -blackbox $macro
  }
}
read_rtl -top $level {*}$blackboxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

synthesize -effort high
report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 10 > $reports/synth_paths.txt
write_netlist $netlist
