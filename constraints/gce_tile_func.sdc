# Group tile, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 666 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Every input is driven by a repeater of the top's crossbar, weight, parameter
# or drain bus (BUFx4), the clock by a leaf buffer of the top's tree (BUFx8).
# Every output drives a repeater of the top and a few um of wire (4 fF).
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Port budgets
# The top spends at most 350 ps on either side of a tile pin, counted from the
# mean clock arrival. Into the tile: clock to output of the crossbar output
# register (about 60 ps at SS), then about 100 um to a back-row tile (over the
# front tile and the 10 um channel, on M6 and M7 with two repeaters, about
# 200 ps), derated by 5%, plus up to 30 ps of port skew: 300 ps, rounded up.
# Out of the tile, the same wire back to the collector's register and its
# setup. None of it depends on the period, so the 1.5 GHz grade keeps the
# budget. That leaves 666 - 21 - 350 = 295 ps inside the tile for the input
# repeater and the pin register's setup, or its clock to output.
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
budget input [get_ports scan_in*] 350
budget output [get_ports scan_out*] 350
