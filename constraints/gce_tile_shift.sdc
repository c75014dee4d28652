# Group tile, scan shift mode (ps, fF)

# Core clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan shift is on in this mode
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# As in the functional mode: the top's repeaters (BUFx4) and leaf buffers
# (BUFx8) drive the tile, and each output sees a repeater and a little wire.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Port budgets
# The data ports keep the functional budgets. The scan ports are joined at
# the top by wires from its west edge, so they get 2000 ps of the shift cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
proc budget {direction ports max} {
  global outside
  set_${direction}_delay {*}$outside -max $max $ports
  set_${direction}_delay {*}$outside -min 0 $ports
}

# Reset from the top's synchronizer
budget input [get_ports rst_n] 350

# Token and operands from the crossbar
budget input [get_ports op_*] 350

# Weight bank load
budget input [get_ports wgt_load*] 350

# Channel parameters
budget input [get_ports {param_* relu_en}] 350

# Drain reads and results
budget input [get_ports drain_*] 350
budget output [get_ports res_*] 350

# Scan chains
budget input [get_ports scan_in*] 2000
budget output [get_ports scan_out*] 2000
