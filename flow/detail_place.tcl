# Legal placement
source flow/common.tcl
open_stage

detailed_placement
estimate_parasitics -placement

# Legalizing stretches wires: mend what it cost, then legalize the changes
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
report_failing_paths -format tsv -max_count 200 -file [file join $reports $stage.failing.tsv]
save_stage
