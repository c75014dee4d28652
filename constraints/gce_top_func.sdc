# Engine top level, functional mode (ps, fF)

# Core clock, from the buffer partition on the south edge
create_clock -name clk -period 666 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Configuration clock, from the control processor on the west edge
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 21 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The buffer partition registers every pin of its side and drives it through
# a BUFx4, its clock spine through a BUFx8; our outputs see its pin register
# and the abutment (3 fF). The control processor drives the register port and
# cfg_clk through a BUFx2 at the end of a long wire, and our register port
# outputs see that wire (40 fF). The tester's scan pins are like the
# buffer's.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n act_req_* act_ret_* wgt_* res_* scan_*} -filter "direction == input"]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {cfg_clk cfg_rst_n reg_*} -filter "direction == input"]
set_load 3 [get_ports {act_req_* wgt_* res_* scan_*} -filter "direction == output"]
set_load 40 [get_ports reg_* -filter "direction == output"]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
proc budget {clock ports max} {
  set outside [at_mean_arrival $clock]
  foreach port $ports {
    set direction [get_property $port direction]
    set_${direction}_delay {*}$outside -max $max $port
    set_${direction}_delay {*}$outside -min 0 $port
  }
}

# Activation return and read request
budget clk [get_ports act_ret_*] 280
budget clk [get_ports act_req_*] 320

# Weight stream
budget clk [get_ports wgt_*] 300

# Result write
budget clk [get_ports res_*] 320

# Register port
budget cfg_clk [get_ports reg_*] 2750

# Scan chains, timed in the shift mode
# Chain 0 is the configuration domain's, the others are the core's
set configuration_scan [get_ports {scan_in[0] scan_out[0]}]
set core_scan {}
foreach port [get_ports {scan_in* scan_out*}] {
  if {[get_name $port] ni {scan_in[0] scan_out[0]}} {
    lappend core_scan $port
  }
}
budget cfg_clk $configuration_scan 1500
budget clk $core_scan 1500

# In this mode scan_en is 0, so no scan flop takes its scan input and the
# scan outputs carry nothing: their paths are timed in the shift mode alone.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# Register port crossings
# The address, write data and read data registers hold still from before
# their request or acknowledge is synchronized (two flops) until after it is
# taken, so only the wire must settle within a core period. The request and
# acknowledge themselves land on synchronizers.
set_max_delay -ignore_clock_latency 666 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 666 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Asynchronous resets
# rst_n and cfg_rst_n enter their two-flop reset synchronizers at any phase;
# only their wires are bounded, to one core period.
set_max_delay -ignore_clock_latency 666 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
