# Clock tree, then setup and hold repair against it at both corners
source flow/common.tcl
open_stage {SS FF}
set_clock_wires
estimate_parasitics -placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# Read the constraints again: the port budgets now count from the mean
# arrival of the tree, and every later stage does the same
odb::dbBoolProperty_create [ord::get_db_block] clock_tree_built 1
read_constraints
estimate_parasitics -placement
constraints_on_wires
report_clock_skew
report_clock_latency -include_internal_latency

# scan_en is held by case analysis, so its net is buffered only on request
repair_design -case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin
hold_cells
repair_timing -hold -hold_margin $repair_hold_margin
design_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > [file join $reports $stage.skew.rpt]
report_stage
save_stage
