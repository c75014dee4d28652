# Power grid
source flow/common.tcl
read_db $::env(INPUT)

source flow/${design}_grid.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
