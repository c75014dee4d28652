# Global placement around the fixed slice registers
source flow/common.tcl
open_stage

global_placement -timing_driven -routability_driven -density $place_density \
  -random_seed $place_seed

estimate_parasitics -placement
report_stage
save_stage
