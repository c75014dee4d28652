# Electrical and setup repair on placed wires
source flow/common.tcl
open_stage

estimate_parasitics -placement

# A buffer at every port that switches, which timing repair keeps
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# scan_en is held by case analysis, so its net is buffered only on request
repair_design -case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin

report_stage
save_stage
