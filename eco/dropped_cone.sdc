# Arrival of the cone's inputs on release 1.4's routed top, in ps after the
# clock edge at the registers, with the long wires between the spare
# clusters counted in: register outputs and their copies by about 250 ps,
# access_valid's copies near the access registers by 300 ps, and 250 ps
# kept for the wires and buffers to the cone's two loads (worst paths of
# runs top-s9 and eco-s6 to eco-s8)
create_clock -name clk -period 666
set_input_delay -clock clk 300 [all_inputs]
set_input_delay -clock clk 350 [get_ports valid_n]
set_output_delay -clock clk 300 [all_outputs]
